# ============================================================================
# cts.tcl
# Clock trees and timing repair behind them
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage place
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# SRAM clock pins leave the clock net while the tree is built. Left on it,
# the tree clocks each SRAM far ahead of its capture flops, and every path
# into the SRAM then needs hold buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# The kit's fanout limit of 8 holds on clock nets too, and bounds the
# clusters at the registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_slew $cts_max_slew

# Each SRAM clock joins the tree where its capture flops' branch leaves the
# ungated clock: at the input of their clock gate, or at their leaf net. A
# buffer beside the gate drives the SRAM alone. The gate stays on the net
# that the tree balanced, because a buffer in front of it made its 64
# capture flops the latest sinks of core_clk by about 0.3 ns.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc capture_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} { return [list $net NULL] }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { return [list [[$driver findITerm CLK] getNet] $driver] }
        if {![regexp {^sg13g2_(buf|inv)} $master]} { return [list $net NULL] }
        set net [[$driver findITerm A] getNet]
    }
}

# Flops that a net reaches, through repair buffers
proc flops_behind {net} {
    set flops {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
            if {[$output getNet] ne "NULL"} { lappend flops {*}[flops_behind [$output getNet]] }
        }
    }
    return $flops
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

# Capture branch of each SRAM, grouped by the net that it taps
set taps [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins [lmap iterm $sram_clocks { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
    set votes {}
    foreach output [$inst getITerms] {
        if {![string match A_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
        foreach flop [flops_behind [$output getNet]] {
            if {$flop ne $inst} { dict incr votes [capture_branch $flop] }
        }
    }
    if {![dict size $votes]} { error "[$inst getName] has no capture flops at A_DOUT" }
    lassign [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0] net gate
    dict lappend taps $net [list $inst $gate $clock_pins]
}

# One buffer a tapped net. Where the net has no room left under the fanout
# limit, the buffer taps the net one level up, and its SRAMs then lead their
# capture flops by one more buffer delay.
set branches [open $report_dir/cts_sram_branches.rpt w]
puts $branches [format "%-44s %-44s %-28s %10s" SRAM "capture clock gate" "tapped net" "buffer to pin um"]
dict for {net group} $taps {
    if {[load_count $net] >= $cts_cluster_size} {
        set net [[[clock_driver $net] findITerm A] getNet]
        if {[load_count $net] >= $cts_cluster_size} { error "no room under the fanout limit on [$net getName]" }
    }
    lassign [lindex $group 0] first_inst gate first_pins
    if {$gate ne "NULL"} {
        lassign [$gate getLocation] x y
    } else {
        lassign [[lindex $first_pins 0] getAvgXY] ok x y
    }

    set loads {}
    foreach member $group {
        lassign $member inst gate clock_pins
        foreach iterm $clock_pins {
            $iterm connect $net
            lappend loads [string cat [$inst getName] / [[$iterm getMTerm] getName]]
        }
        lassign [[lindex $clock_pins 0] getAvgXY] ok px py
        puts $branches [format "%-44s %-44s %-28s %10.1f" [$inst getName] \
            [expr {$gate eq "NULL" ? "(none)" : [$gate getName]}] [$net getName] \
            [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]]
    }
    insert_buffer -net [$net getName] -load_pins [get_pins $loads] -buffer_cell $cts_sram_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock -net_name sram_clock
}
close $branches

detailed_placement

# Port budgets follow the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $func_sdc

# A derivative's clock plan moves groups of sinks off the balanced tree
if {$sram_clock_lead > 0 || $delayed_clock_pattern ne ""} {
    source [file join [file dirname [info script]] clock_plan.tcl]
    detailed_placement
}

report_to cts_tree {
    report_clock_skew
    report_clock_latency
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage cts
