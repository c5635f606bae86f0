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

# A sink that no clock reaches drops out of the table below, so fail on it.
# Spare flops have their clock pins tied low, off the tree; the spare check
# covers them.
set spare_prefix [expr {[info exists ::env(CLOCK_SPARE_PREFIX)] ? $::env(CLOCK_SPARE_PREFIX) : ""}]
set used_spares {}
if {[info exists ::env(CLOCK_USED_SPARES)] && $::env(CLOCK_USED_SPARES) ne ""} {
    set file [open $::env(CLOCK_USED_SPARES)]
    set used_spares [split [string trim [read $file]]]
    close $file
}
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
    set name [get_full_name $pin]
    if {$spare_prefix ne "" && [string match $spare_prefix* $name] && [file dirname $name] ni $used_spares} continue
    if {![llength [get_property $pin clocks]]} {
        puts stderr "clock report: no clock at [get_full_name $pin]"
        exit 1
    }
}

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

# ----------------------------------------------------------------------------
# Sinks by region and branch
# ----------------------------------------------------------------------------

# Each register is sorted by the third of the die that holds it, and by its
# branch: on the ungated tree or behind a clock gate. The capture flops of
# the SRAM read ports are counted apart. Buffer levels count the cells
# between the clock port and the pin.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

proc region_of {inst} {
    lassign [$inst getLocation] x y
    set column [lindex {west centre east} [expr {min(2, 3 * $x / $::die_width)}]]
    set row    [lindex {south middle north} [expr {min(2, 3 * $y / $::die_height)}]]
    return "$row-$column"
}

# A register whose data comes from an SRAM output, through buffers only
proc captures_sram {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
    set net [$data getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        if {[[$driver getMaster] isBlock]} { return 1 }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

# Levels and gating from the port to a net, cached by net
proc branch_of {net} {
    if {[info exists ::branch_cache($net)]} { return $::branch_cache($net) }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
        set result {0 ungated}
    } else {
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        lassign [branch_of [$input getNet]] levels kind
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { set kind gated }
        set result [list [expr {$levels + 1}] $kind]
    }
    set ::branch_cache($net) $result
    return $result
}

set table [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[sink_kind $pin] ne "register"} continue
    lassign [branch_of [[$inst findITerm CLK] getNet]] levels kind
    if {[captures_sram $inst]} { set kind capture }
    set key [list [region_of $inst] $kind]
    set late [get_property $pin arrival_max_rise]
    if {![dict exists $table $key]} { dict set table $key [list 0 1e9 -1e9 0.0 0] }
    lassign [dict get $table $key] count low high sum level_sum
    dict set table $key [list [expr {$count + 1}] [expr {min($low, $late)}] [expr {max($high, $late)}] \
        [expr {$sum + $late}] [expr {$level_sum + $levels}]]
}

set report [open $report_dir/final_clock_regions_$corner.rpt w]
puts $report "core_clk register latency by region and branch at the $corner corner without OCV"
puts $report [format "%-16s %-8s %8s %9s %9s %9s %7s" region branch count "min ns" "mean ns" "max ns" levels]
foreach key [lsort [dict keys $table]] {
    lassign [dict get $table $key] count low high sum level_sum
    puts $report [format "%-16s %-8s %8d %9.3f %9.3f %9.3f %7.1f" {*}$key $count $low \
        [expr {$sum / $count}] $high [expr {double($level_sum) / $count}]]
}
close $report
