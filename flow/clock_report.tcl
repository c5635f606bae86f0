# ============================================================================
# clock_report.tcl
# Clock tree latency of the final layout, one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, since a second corner's views change the arrivals
# that a pin reports.
set corner $::env(CLOCK_CORNER)
set ::corner_libs [dict create $corner [dict get $::corner_libs $corner]]

set ::clock_tree_built 1
read_db $build_dir/final/$design_name.odb
read_timing_views
read_constraints
read_spef $::env(CLOCK_SPEF_DIR)/[dict get $eco_spef_corners $corner].spef

# Nominal arrivals: the tree itself, without OCV
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ----------------------------------------------------------------------------
# Sinks by kind
# ----------------------------------------------------------------------------

proc sink_kind {pin} {
    set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} { return sram }
    if {[string match sg13g2_*lgcp* $master]} { return gate }
    return register
}

set report [open $report_dir/final_clock_tree_$corner.rpt w]
puts $report "clock tree latency at the $corner corner without OCV, on sign-off parasitics of the final layout"
puts $report [format "%-10s %-10s %8s %10s %10s %10s" clock sinks count "min ns" "max ns" "spread ns"]

set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "direction == input && is_clock"]

foreach clock {core_clk pclk} {
    set figures [dict create]
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $gate_pins {
        if {$clock in [lmap clk [get_property $pin clocks] { get_name $clk }]} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set kind [sink_kind $pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts stderr "clock report: no arrival at [get_full_name $pin]"
            exit 1
        }
        if {![dict exists $figures $kind]} {
            dict set figures $kind [list 0 $early $late]
        }
        lassign [dict get $figures $kind] count low high
        dict set figures $kind [list [expr {$count + 1}] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    }
    if {![dict exists $figures register]} {
        puts stderr "clock report: no register on $clock"
        exit 1
    }
    foreach kind {register gate sram} {
        if {![dict exists $figures $kind]} continue
        lassign [dict get $figures $kind] count low high
        puts $report [format "%-10s %-10s %8d %10.3f %10.3f %10.3f" $clock $kind $count $low $high [expr {$high - $low}]]
    }
}
close $report
