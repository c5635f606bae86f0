# ============================================================================
# hold.tcl
# Hold repair of the MOTION change on sign-off parasitics
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
read_stage eco_motion
read_constraints
set_routing_resources

set block [ord::get_db_block]

# The placement estimates of the first pass miss the skew between the new
# flops' leaves, which sets the hold of their scan paths, so this pass
# works on sign-off's parasitics of the routed change, one file a corner.
dict for {corner name} $eco_spef_corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}

set change_cells [dict create]
set listing [open $build_dir/eco_motion_cells.txt]
foreach name [split [string trim [read $listing]] \n] { dict set change_cells $name 1 }
close $listing

report_to eco_motion_hold_before {
    report_worst_slack -min -digits 4
    report_tns -min
    report_worst_slack -max -digits 4
}

# ----------------------------------------------------------------------------
# Repair on the nets of the change alone
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set open_nets [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $change_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set open_nets [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] || [$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set before_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $before_repair}]
puts "eco hold: $hold_buffers cells added"

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

proc lock_old_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_places [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus $status
        }
    }
}
lock_old_cells LOCKED
detailed_placement
lock_old_cells PLACED

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} { error "[llength $moved] cells moved: [lrange $moved 0 4]" }

# ----------------------------------------------------------------------------
# Routing of the new buffers' nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 1] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_motion_hold_drc.rpt -droute_end_iter $route_iterations

filler_placement $fill_cells
global_connect
check_placement

set report [open $report_dir/eco_motion_changes.rpt a]
puts $report [format "%-28s %6d" "hold buffers, second pass" $hold_buffers]
puts $report [format "%-28s %6d" "nets rerouted, second pass" [dict size $touched]]
close $report

save_stage eco_motion_hold
