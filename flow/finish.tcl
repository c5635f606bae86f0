# ============================================================================
# finish.tcl
# Extraction, final timing and the hand-off views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage route
read_constraints

check_placement
check_antennas -report_file $report_dir/final_antennas.rpt

# Database and DEF before extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v

extract_parasitics -for_timing
write_spef $final_dir/$design_name.spef

report_to final_summary {
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew
}

report_to final_setup {
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout}
}

report_to final_hold {
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew capacitance fanout}
}
