# ============================================================================
# eco_motion.tcl
# MOTION register added to the released layout
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set start_db  $::env(ECO_START_DB)
set patch_tcl $::env(ECO_PATCH)
set spef_dir  $::env(ECO_SPEF_DIR)

set ::clock_tree_built 1
read_db $start_db
read_timing_views
read_constraints
set_routing_resources

set db    [ord::get_db]
set block [ord::get_db_block]

# Sign-off's parasitics of the 1.0 layout for every net that the patch keeps
dict for {corner name} $eco_spef_corners {
    read_spef -corner $corner $spef_dir/$name.spef
}

report_to eco_motion_before {
    report_worst_slack -min -digits 4
    report_worst_slack -max -digits 4
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] $net
}

# Pins of each net before the patch, to find the nets whose pins change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name not found" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "instance $name not found" }
    return $inst
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source $patch_tcl

set touched [dict create]
foreach name $eco_new_nets {
    dict set touched $name [odb::dbNet_create $block $name]
}

proc add_cell {name master pins} {
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        set net [find_net $net_name]
        $iterm connect $net
        dict set ::touched $net_name $net
    }
    return $inst
}

set new_insts {}
set new_flops {}
set anchors [dict create]
foreach entry [concat $eco_new_cells $eco_new_flops] {
    lassign $entry name master pins anchor
    set inst [add_cell $name $master $pins]
    lappend new_insts $inst
    if {[[$inst getMaster] isSequential]} { lappend new_flops $inst }
    dict set anchors $name [find_inst $anchor]
}

# Loads moved from a 1.0 net to its patched copy
foreach entry $eco_moves {
    lassign $entry old_name new_name terms
    set old [find_net $old_name]
    set new [find_net $new_name]
    foreach term $terms {
        set slash [string last / $term]
        set inst [find_inst [string range $term 0 $slash-1]]
        set iterm [$inst findITerm [string range $term $slash+1 end]]
        if {[$iterm getNet] ne $old} { error "$term is not on $old_name" }
        $iterm disconnect
        $iterm connect $new
    }
    dict set touched $old_name $old
    dict set touched $new_name $new
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Flops stand beside their group's register, and gates at the mean of the
# cells that they connect to, over five rounds from that register, so that
# a gate between the two groups splits the long wire.
proc neighbour_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [dict get $placed [$neighbour getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
foreach inst $new_insts {
    dict set placed [$inst getName] [[dict get $anchors [$inst getName]] getLocation]
}
for {set round 0} {$round < 5} {incr round} {
    foreach inst $new_insts {
        if {[[$inst getMaster] isSequential]} continue
        set centre [neighbour_centre $inst $placed]
        if {$centre ne {}} { dict set placed [$inst getName] $centre }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Start cells are locked, so legalization moves only the new ones
proc lock_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Each new flop takes the nearest core_clk leaf that has room under the
# fanout limit and clocks registers alone, so its clock comes from the tree
# beside it at the registers' latency. Leaves that also feed clock gates or
# SRAMs are balanced half a nanosecond earlier and are left out.
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set driver ""
    set registers_only 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
            set registers_only 0
        }
    }
    if {$driver eq "" || !$registers_only} continue
    lappend leaves [list $net [$driver getLocation] [expr {[llength [$net getITerms]] - 1}]]
}
set leaf_load [dict create]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net location sinks
        set name [$net getName]
        if {[dict exists $leaf_load $name]} { set sinks [dict get $leaf_load $name] }
        if {$sinks >= $cts_cluster_size} continue
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no core_clk leaf has room for [$flop getName]" }
    lassign $best net location sinks
    set name [$net getName]
    if {![dict exists $leaf_load $name]} { dict set leaf_load $name $sinks }
    dict incr leaf_load $name
    [$flop findITerm CLK] connect $net
    dict set touched $name $net
    puts [format "eco clock: %-40s on %-28s %6.1f um from its leaf buffer" [$flop getName] $name [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Repair of the changed paths
# ----------------------------------------------------------------------------

# Repairs may add buffers on the nets that the patch made or changed, and
# nothing else: every start cell, every other start net and every clock
# net is held.
global_connect
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 1 }
}
dict for {name net} $start_nets {
    if {![dict exists $touched $name] || [$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
        $net setDoNotTouch 1
    }
}

set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -hold_missed_only
puts "eco repair: [expr {[llength [$block getInsts]] - $before_repair}] cells added"

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# No start cell may move
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] location master
    if {[$inst getLocation] ne $location} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] start cells moved: [lrange $moved 0 4]" }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets of every new or resized cell, besides those that the patch touched
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 1] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
# Nets that a repair removed with its buffers are gone by now
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_motion_drc.rpt -droute_end_iter $route_iterations

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $start_places $name]} {
        incr added
    } elseif {[lindex [dict get $start_places $name] 1] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
# Cells of the change, for the hold repair that follows on sign-off's
# parasitics of this layout
set listing [open $build_dir/eco_motion_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match FILLER_* $name] && ![dict exists $start_places $name]} { puts $listing $name }
}
close $listing

set report [open $report_dir/eco_motion_changes.rpt w]
puts $report [format "%-28s %6d" "cells added (no fill)" $added]
puts $report [format "%-28s %6d" "cells resized" $resized]
puts $report [format "%-28s %6d" "start cells moved" [llength $moved]]
puts $report [format "%-28s %6d" "nets rerouted" $rerouted]
close $report

save_stage eco_motion
