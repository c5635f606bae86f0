# ============================================================================
# clock_plan.tcl
# Clock offsets of a derivative's clock plan, after the tree is built
# ============================================================================
#
# Sourced by flow/cts.tcl once the tree exists and the clocks are
# propagated, where the settings ask for offsets. Two groups of sinks move
# from the balanced tree:
#   - each SRAM's clock pins lead its read-data flops by sram_clock_lead ns
#     at the slow corner, and arrive no later than sram_clock_latest ns, so
#     that the read, whose access time with derate nearly fills the period,
#     gains the difference;
#   - the registers that delayed_clock_pattern names get one more buffer of
#     delayed_clock_buffer in front of them, so that the paths into them gain
#     its delay from the paths that leave them.
# Arrivals are late arrivals at the slow corner with wires estimated from
# placement; the final figures come from sign-off's parasitics in the clock
# group check.

proc plan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc plan_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

proc plan_arrival {iterm} {
    set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} { error "no clock arrival at [get_full_name $pin]" }
    return $late
}

proc plan_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The read-data flops of an SRAM: the registers that its outputs reach,
# through repair buffers (flops_behind of flow/cts.tcl)
proc plan_read_flops {sram} {
    set flops {}
    foreach output [$sram getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend flops {*}[flops_behind [$output getNet]]
    }
    lsort -unique $flops
}

# One buffer an SRAM. The tree stage gives the SRAMs whose read flops share
# a branch one buffer, which then drives them all from beside the first
# one's capture gate: in trial g03 one buffer of drive 4 drove R1, R2 and R3
# over 853 um of wire, with 0.27 ns of slew at their clock pins at the slow
# corner. Each SRAM gets a buffer of its own at its clock pins instead,
# driven from the shared buffer's input net, and the shared buffer moves to
# the first SRAM's pins.
proc plan_sram_clock_pins {sram} {
    lmap name $::sram_clock_pins {
        set iterm [$sram findITerm $name]
        expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? [continue] : $iterm}
    }
}

proc plan_split_sram_buffers {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::cts_sram_buffer]
    set srams  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                   [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
    set kept  [dict create]
    set split 0
    foreach sram $srams {
        set pins [plan_sram_clock_pins $sram]
        if {![llength $pins]} { error "[$sram getName] has no clock pin on a net" }
        set buffer [plan_driver [[lindex $pins 0] getNet]]
        if {$buffer eq "NULL"} { error "[$sram getName] has no clock driver" }
        lassign [[lindex $pins 0] getAvgXY] ok x y
        if {![dict exists $kept [$buffer getName]]} {
            # The first SRAM keeps the buffer, which moves to its pins
            dict set kept [$buffer getName] 1
            $buffer setLocation $x $y
            continue
        }
        set name sram_clock_own$split
        set own [odb::dbInst_create $block $master $name]
        $own setLocation $x $y
        $own setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$own findITerm A] connect [[$buffer findITerm A] getNet]
        [$own findITerm X] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        incr split
    }
    puts "clock plan: $split SRAMs moved from a shared clock buffer to one of their own"
}

proc plan_sram_lead {} {
    set block [ord::get_db_block]
    plan_split_sram_buffers
    estimate_parasitics -placement
    set report [open $::report_dir/cts_sram_lead.rpt w]
    puts $report "SRAM clock lead over the read-data flops, late arrivals at the slow corner, wires from placement"
    puts $report [format "%-40s %-16s %6s %10s %10s %10s %8s" "SRAM clock buffer" "SRAMs" levels \
        "flops ns" "before ns" "after ns" "lead ns"]

    # Clock buffers that drive SRAM clock pins, with their SRAMs
    set buffers [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set buffer [plan_driver [$iterm getNet]]
            if {$buffer eq "NULL"} { error "[$inst getName]/$pin has no driver" }
            dict set buffers [$buffer getName] [lsort -unique [concat [expr {[dict exists $buffers [$buffer getName]] ? [dict get $buffers [$buffer getName]] : {}}] [list $inst]]]
        }
    }

    dict for {name srams} $buffers {
        set buffer [$block findInst $name]
        set flop_arrivals {}
        set sram_pins {}
        foreach sram $srams {
            foreach flop [plan_read_flops $sram] { lappend flop_arrivals [plan_arrival [$flop findITerm CLK]] }
            foreach pin $::sram_clock_pins {
                set iterm [$sram findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sram_pins $iterm }
            }
        }
        if {![llength $flop_arrivals]} { error "the SRAMs behind $name have no read-data flops" }
        # The earliest flop bounds the read
        set flops_at [tcl::mathfunc::min {*}$flop_arrivals]
        set before [tcl::mathfunc::max {*}[lmap iterm $sram_pins { plan_arrival $iterm }]]
        set after $before
        set levels 0
        set input [$buffer findITerm A]
        while {$flops_at - $after < $::sram_clock_lead || $after > $::sram_clock_latest} {
            # One level up the tree, past nets that have no room under the
            # fanout limit
            set up [$input getNet]
            set found 0
            while {1} {
                set driver [plan_driver $up]
                if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
                set up [[$driver findITerm A] getNet]
                incr levels
                if {[plan_loads $up] < $::cts_cluster_size} { set found 1; break }
            }
            if {!$found} break
            $input disconnect
            $input connect $up
            estimate_parasitics -placement
            set after [tcl::mathfunc::max {*}[lmap iterm $sram_pins { plan_arrival $iterm }]]
        }
        puts $report [format "%-40s %-16s %6d %10.3f %10.3f %10.3f %8.3f" $name [llength $srams] $levels \
            $flops_at $before $after [expr {$flops_at - $after}]]
    }
    close $report
}

# ----------------------------------------------------------------------------
# Delayed registers
# ----------------------------------------------------------------------------

proc plan_delay_registers {} {
    set block [ord::get_db_block]
    set by_net [dict create]
    foreach inst [$block getInsts] {
        if {![string match $::delayed_clock_pattern [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict lappend by_net [[$clock getNet] getName] $clock
    }
    if {![dict size $by_net]} { error "no register matches $::delayed_clock_pattern" }

    set count 0
    dict for {net pins} $by_net {
        set xs {}
        set ys {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set names [lmap iterm $pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        insert_buffer -net $net -load_pins [get_pins $names] -buffer_cell $::delayed_clock_buffer \
            -location [list [ord::dbu_to_microns [expr {round([plan_mean $xs])}]] \
                            [ord::dbu_to_microns [expr {round([plan_mean $ys])}]]] \
            -buffer_name delayed_clock -net_name delayed_clock
        incr count [llength $pins]
    }
    puts "clock plan: [dict size $by_net] buffers in front of $count registers matching $::delayed_clock_pattern"
}

estimate_parasitics -placement
if {$::delayed_clock_pattern ne ""} { plan_delay_registers }
if {$::sram_clock_lead > 0} {
    estimate_parasitics -placement
    plan_sram_lead
}
