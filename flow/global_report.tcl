# ============================================================================
# global_report.tcl
# Timing, limits and SRAM edges of the globally routed layout
# ============================================================================

# Sourced by flow/route.tcl where a trial stops before detailed routing, with
# the global routes and their parasitics in hand

source [file join [file dirname [info script]] sram_edges.tcl]

estimate_parasitics -global_routing

report_to groute_summary {
    report_design_area
    report_worst_slack -max -digits 4
    report_tns -max
    report_worst_slack -min -digits 4
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_to groute_setup {
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout}
}

report_to groute_hold {
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew capacitance fanout}
}

# The SRAM edges against the share of each limit that repair keeps to
set edge_margin 0
foreach {option value} $design_repair_args {
    if {$option eq "-slew_margin"} { set edge_margin $value }
}
set edge_share [expr {1.0 - $edge_margin / 100.0}]
set edge_rows [report_sram_edges $report_dir/groute_sram_edges.rpt]
set edge_over [llength [lmap row $edge_rows { expr {[lindex $row 1] > $edge_share ? $row : [continue]} }]]
puts "sram edges: $edge_over of [llength $edge_rows] pin limits over [format %.0f [expr {100 * $edge_share}]]%"
