# ============================================================================
# finish.tcl
# Extraction, final timing and the hand-off views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The routed layout is finished once for sign-off's parasitics, then again
# after the hold repair as the hand-off
set stage      [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "eco"}]
set final_name [expr {[info exists ::env(FINISH_DIR)] ? $::env(FINISH_DIR) : "final"}]

set ::clock_tree_built 1
read_stage $stage
read_constraints

check_placement

# Unrouted signal nets and loose supply pins stop the hand-off
set block    [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
if {[llength $unrouted] || [llength $loose]} {
    error "[llength $unrouted] unrouted nets ([lrange $unrouted 0 4]), [llength $loose] loose supply pins ([lrange $loose 0 4])"
}

check_antennas -report_file $report_dir/${final_name}_antennas.rpt

# Database and DEF before extraction, which drops the router's patches
set final_dir $build_dir/$final_name
file mkdir $final_dir
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v

extract_parasitics -for_timing
write_spef $final_dir/$design_name.spef

report_to ${final_name}_summary {
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew
}

report_to ${final_name}_setup {
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout}
}

report_to ${final_name}_hold {
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew capacitance fanout}
}
