# ============================================================================
# stage_congestion.tcl
# Global routing of the clock tree stage of the grade's layout, alone
# ============================================================================

# A trial is judged at global route before it goes on to detailed routing:
# the tree stage's database is routed globally with the flow's layers and
# adjustments, and the congestion report gives the edges over capacity.
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_stage cts
read_constraints
set_routing_resources
global_route -congestion_report_file $report_dir/cts_congestion.rpt -allow_congestion
