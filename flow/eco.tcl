# ============================================================================
# eco.tcl
# Hold repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage route
read_constraints
set_routing_resources

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The flow's own extraction reads hold about 0.1 ns better than sign-off at
# the fast corner, so the repair works on sign-off's parasitics of this very
# layout, one file for each corner.
set spef_dir $::env(ECO_SPEF_DIR)
dict for {corner name} $eco_spef_corners {
    read_spef -corner $corner $spef_dir/$name.spef
}

report_to eco_before {
    report_worst_slack -min -digits 4
    report_tns -min
    report_worst_slack -max -digits 4
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed_before [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getLocation]
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# A layout with pockets of fill for its spares may hold them through the
# repair: taken out with the other fillers, they are laid again at once, and
# taken out for good before the fill at the end, which covers them as before
set pockets {}
if {$eco_keep_pockets} {
    foreach inst [$block getInsts] {
        if {![string match FILLER_POCKET_* [$inst getName]]} continue
        lappend pockets [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

remove_fillers
foreach pocket $pockets {
    lassign $pocket name master location orient
    set fill [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $fill setOrient $orient
    $fill setLocation {*}$location
    $fill setPlacementStatus FIRM
}
global_route -start_incremental

# A derivative may resize clock leaves first, from the plan that
# flow/clock_balance.tcl wrote
set clock_resized {}
if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) ne ""} {
    source $::env(ECO_CLOCK_BALANCE)
    puts "eco: [llength $clock_resized] clock leaves resized"
}

# A derivative may repair setup on sign-off's parasitics first, where the
# flow's own extraction read the routed layout better than sign-off does
if {$eco_setup_repair} {
    repair_timing -setup -setup_margin $eco_setup_margin
}

# A derivative may repair slew and capacitance on sign-off's parasitics
# too, where the routed wires read worse than the flow's own extraction
if {[llength $eco_design_args]} {
    repair_design {*}$eco_design_args
}

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement

# Nets of new or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getLocation]
        && $name ni $clock_resized
        && !($eco_setup_repair && [dict get $master_before $name] ne [[$inst getMaster] getName])} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations

foreach pocket $pockets {
    odb::dbInst_destroy [$block findInst [lindex $pocket 0]]
}
filler_placement $fill_cells
global_connect
check_placement

report_to eco_after {
    report_worst_slack -min -digits 4
    report_tns -min
    report_worst_slack -max -digits 4
}

save_stage eco
