# ============================================================================
# spare.tcl
# Spare groups added to the 125 MHz grade's routed database (revision 1.4)
# ============================================================================
#
# Reads release 1.3's routed and repaired database and the plan of
# scripts/spare_plan.py, takes out the fill cells that the plan names, puts
# each spare cell on its free site in the orientation of its row, ties
# every spare input to a tie-low cell of its group, fills the sites that
# the spares left over, and routes the tie nets, so that every cell of 1.3
# keeps its place and the clock tree stays as it is. The spares are then
# kept from resizing and removal. Given the plan's landings (revision 1.6),
# a Metal2 keep-out stands over each spare output while the router runs.

source [file join [file dirname [info script]] .. common.tcl]

set start_db [expr {[info exists ::env(SPARE_START_DB)] ? $::env(SPARE_START_DB) : ""}]
set plan_dir [expr {[info exists ::env(SPARE_PLAN_DIR)] ? $::env(SPARE_PLAN_DIR) : ""}]
if {$start_db eq "" || $plan_dir eq ""} { error "SPARE_START_DB and SPARE_PLAN_DIR must be set" }

# Keep-outs over the spare outputs, from the plan's landings (revision 1.6)
set landing_file [expr {[info exists ::env(SPARE_LANDINGS)] ? $::env(SPARE_LANDINGS) : ""}]

set spare_prefix spare_
set fill_prefix  FILLER_SPARE_

set ::clock_tree_built 1
read_db $start_db
read_timing_views
read_constraints
set_routing_resources

set db    [ord::get_db]
set block [ord::get_db_block]

report_to spare_before {
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set start_wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr start_wired }
}

proc read_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend lines [split $line \t]
    }
    close $file
    return $lines
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Fill cells out, spares in
# ----------------------------------------------------------------------------

set removed 0
foreach line [read_lines $plan_dir/spare_fill.txt] {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "fill cell $name of the plan is not in the layout" }
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { error "$name of the plan is no fill cell" }
    odb::dbInst_destroy $inst
    incr removed
}

set spares {}
foreach line [read_lines $plan_dir/spare_plan.tsv] {
    if {[llength $line] != 6} { error "unparsed plan line: $line" }
    lassign $line group name master_name x y orientation
    if {![string match ${spare_prefix}* $name]} { error "spare $name lacks the prefix $spare_prefix" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
}

# Tie-offs: each line a tie cell, its net and the spare pins it holds low
set tie_nets {}
foreach line [read_lines $plan_dir/spare_ties.tsv] {
    set pins [lassign $line tie_name net_name]
    set tie [$block findInst $tie_name]
    if {$tie eq "NULL"} { error "tie cell $tie_name is not in the plan" }
    set net [odb::dbNet_create $block $net_name]
    [$tie findITerm L_LO] connect $net
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} { error "spare of $pin is not in the plan" }
        set iterm [$inst findITerm [string range $pin $slash+1 end]]
        if {$iterm eq "NULL"} { error "no pin $pin" }
        $iterm connect $net
    }
    lappend tie_nets $net
}

# Each output's landing is blocked on Metal2 while the tie nets are routed,
# so that neither they nor the nets the router moves cover it
set keep_outs {}
set start_obstructions [llength [$block getObstructions]]
if {$landing_file ne ""} {
    set metal2 [[$db getTech] findLayer Metal2]
    foreach line [read_lines $landing_file] {
        if {[llength $line] != 6} { error "unparsed landing line: $line" }
        lassign $line name pin x0 y0 x1 y1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "landing of $name/$pin, which the plan does not place" }
        lappend keep_outs [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
    }
}

global_connect
filler_placement -prefix $fill_prefix $fill_cells
global_connect
check_placement

# No start cell may move, turn or change, and only fill cells may go
set moved {}
set gone {}
dict for {name start} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend gone $name
        continue
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $start} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] start cells moved or changed: [lrange $moved 0 4]" }
if {[llength $gone] != $removed} { error "[llength $gone] start cells gone, [expr {[llength $gone] - $removed}] of them no fill of the plan" }

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $report_dir/spare_drc.rpt -droute_end_iter $route_iterations

foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} { error "tie net [$net getName] is not routed" }
}

foreach obstruction $keep_outs { odb::dbObstruction_destroy $obstruction }
if {[llength [$block getObstructions]] != $start_obstructions} {
    error "[llength [$block getObstructions]] obstructions after routing, $start_obstructions before the keep-outs"
}

# Spares are kept from resizing and removal by any later step
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

report_to spare_after {
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set added_fill 0
foreach inst [$block getInsts] {
    if {[string match ${fill_prefix}* [$inst getName]]} { incr added_fill }
}
set report [open $report_dir/spare_changes.rpt w]
puts $report [format "%-36s %7d" "spare cells placed" [llength $spares]]
puts $report [format "%-36s %7d" "tie nets routed" [llength $tie_nets]]
puts $report [format "%-36s %7d" "fill cells taken out" $removed]
puts $report [format "%-36s %7d" "fill cells put back in the gaps" $added_fill]
puts $report [format "%-36s %7d" "start cells moved or changed" [llength $moved]]
puts $report [format "%-36s %7d" "start nets with wires" $start_wired]
if {$landing_file ne ""} {
    puts $report [format "%-36s %7d" "output landings kept out while routing" [llength $keep_outs]]
}
close $report

save_stage spare
