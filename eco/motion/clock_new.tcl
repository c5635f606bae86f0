# ============================================================================
# clock_new.tcl
# Clock arrival of the MOTION registers, one corner
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

# One corner a session, as for the flow's clock report
set corner $::env(CLOCK_CORNER)
set ::corner_libs [dict create $corner [dict get $::corner_libs $corner]]

set ::clock_tree_built 1
read_db $build_dir/final/$design_name.odb
read_timing_views
read_constraints
read_spef $::env(CLOCK_SPEF_DIR)/[dict get $eco_spef_corners $corner].spef

set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Register spread of the 1.0 layout, from its clock report
set start_report [open $::env(START_CLOCK_REPORT)]
set spread ""
foreach line [split [read $start_report] \n] {
    if {[regexp {^core_clk\s+register\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $line -> low high width]} {
        set spread [list $low $high $width]
    }
}
close $start_report
if {$spread eq ""} { error "no core_clk register line in $::env(START_CLOCK_REPORT)" }
lassign $spread low high width

set pins [get_pins -of_objects [get_cells {u_colour_map.last_q* u_colour_map.field_count_q* u_colour_map.motion_q*}] -filter "name == CLK"]
if {[llength $pins] != 27} { error "[llength $pins] clock pins of new registers, not 27" }

set report [open $report_dir/eco_motion_clock_$corner.rpt w]
puts $report "clock arrival of the new registers at the $corner corner without OCV, on sign-off parasitics"
puts $report [format "1.0 core_clk registers: %.3f to %.3f ns, spread %.3f ns" $low $high $width]
puts $report [format "%-40s %-28s %8s %8s  %s" register "leaf net" "early" "late" "within 1.0 spread"]
set outside 0
foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no arrival at [get_full_name $pin]" }
    set inside [expr {$early >= $low && $late <= $high}]
    if {!$inside} { incr outside }
    puts $report [format "%-40s %-28s %8.3f %8.3f  %s" [get_full_name [get_cells -of_objects $pin]] \
        [get_full_name [get_nets -of_objects $pin]] $early $late [expr {$inside ? "yes" : "no"}]]
}
puts $report "$outside of [llength $pins] outside the 1.0 spread"
close $report
