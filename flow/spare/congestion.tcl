# ============================================================================
# congestion.tcl
# Global route afresh of a routed stage, wires removed
# ============================================================================

# The routed database keeps the guides of its last global route, so its
# wires are removed first and every signal net is routed globally anew with
# the flow's layers and adjustments; layouts with and without spares then
# compare on the same method.
source [file join [file dirname [info script]] .. common.tcl]

set stage $::env(CONGESTION_STAGE)

set ::clock_tree_built 1
read_stage $stage
read_constraints
set_routing_resources

set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "congestion: wires of $removed nets removed"

global_route -congestion_report_file $report_dir/${stage}_fresh_congestion.rpt -allow_congestion
