# ============================================================================
# window_report.tcl
# Routed window to lane networks of the final layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] window_nets.tcl]

# Slow corner alone, on sign-off's parasitics of the final layout
set ::clock_tree_built 1
read_db $build_dir/final/$design_name.odb
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $::env(REPORT_SPEF_DIR)/[dict get $eco_spef_corners slow].spef
read_sdc $func_sdc

set networks [window_networks [ord::get_db_block]]
if {![llength $networks]} {
    error "no window to lane network matches $window_pattern"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set routed_total 0.0
set span_total   0.0
foreach entry $networks {
    set span_total   [expr {$span_total + [lindex $entry 1]}]
    set routed_total [expr {$routed_total + [lindex $entry 2]}]
}

set report [open $report_dir/final_window_nets.rpt w]
puts $report "window to lane networks of the final layout: [llength $networks]"
puts $report "routed: the detailed router's wire of the network's nets, from the database"
puts $report "span:   sum of the half perimeters of the network's net pin boxes, as in eco_window_nets"
puts $report "reach:  farthest lane pin from the register, Manhattan"
puts $report "slack:  setup at the register's output, slow corner, sign-off's parasitics"
puts $report [format "\nall networks: routed %.0f um, span %.0f um, routed over span %.2f" \
    $routed_total $span_total [expr {$routed_total / $span_total}]]

set columns "%-52s %10s %10s %10s %10s %6s"
set row     "%-52s %10.1f %10.1f %10.1f %10.3f %6d"
foreach {title index order} {
    "longest routed wire" 2 -decreasing
    "longest span"        1 -decreasing
    "least slack"         4 -increasing
} {
    puts $report "\n$title"
    puts $report [format $columns register "routed um" "span um" "reach um" "slack ns" lanes]
    foreach entry [lrange [lsort -real $order -index $index $networks] 0 9] {
        lassign $entry register span routed reach slack lanes
        puts $report [format $row $register $routed $span $reach $slack $lanes]
    }
}
close $report
