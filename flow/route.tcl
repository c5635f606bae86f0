# ============================================================================
# route.tcl
# Global routing, repair, fill and detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage cts
read_constraints
set_routing_resources

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing

repair_design {*}$design_repair_args
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# A trial may stop here and judge the global routes before detailed routing
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    source [file join [file dirname [info script]] global_report.tcl]
    save_stage groute
    exit
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations

# Hold closes narrowly at the fast corner, on scan paths between
# neighbouring flops, and sign-off reads it about 80 ps worse than this
# extraction does (its fast corner takes the least RC). The repair on the
# routed wires therefore keeps 0.1 ns, but only at ends that miss it: padding
# every end that meets it narrowly put 4,450 buffers on scan paths.
#
# A layout with spare pockets lays its fill first. The repair otherwise fills
# its rounds from the pockets' sg13g2_fill_8 alone, fails at the first gap
# that is no multiple of eight sites (DPL-0002) and undoes the round.
if {$routed_fill_first} {
    filler_placement $fill_cells
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -hold_args -hold_missed_only

# Fill cells only, since the kit's decap cells break Metal1 spacing. They go
# in after the repairs and hold nothing but rails, so the routes stay.
filler_placement $fill_cells
global_connect
check_placement

save_stage route
