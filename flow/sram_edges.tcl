# ============================================================================
# sram_edges.tcl
# Slew and load of the nets at the SRAMs' pin edges
# ============================================================================

proc sram_edge_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc sram_edge_output {inst} {
    foreach name {X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# A net and the buffer trees that it drives, down to the first logic or
# register
proc sram_edge_fanout {net} {
    set nets [list $net]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {![sram_edge_buffer $inst]} continue
        set output [sram_edge_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets {*}[sram_edge_fanout [$output getNet]]
        }
    }
    return $nets
}

# Registers at the end of a net's buffer trees
proc sram_edge_registers {net} {
    set registers {}
    foreach member [sram_edge_fanout $net] {
        foreach load [$member getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# ----------------------------------------------------------------------------
# Edge nets
# ----------------------------------------------------------------------------

# Every signal net on an SRAM pin but the clocks, the buffer trees between
# A_DOUT (B_DOUT) and the read-data registers, and the nets from those
# registers' outputs through their buffer trees, which carry the read data
# to the memory test's compare
proc sram_edge_nets {} {
    set edge [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in $::sram_clock_pins} continue
            dict set edge [$net getName] $net
            if {![$iterm isOutputSignal]} continue
            foreach member [sram_edge_fanout $net] { dict set edge [$member getName] $member }
            foreach register [sram_edge_registers $net] {
                set output [$register findITerm Q]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                foreach member [sram_edge_fanout [$output getNet]] { dict set edge [$member getName] $member }
            }
        }
    }
    return [dict values $edge]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The worst slew and load of each edge net against its limit, as the timer
# reads them with the parasitics at hand
proc report_sram_edges {file} {
    set rows {}
    foreach net [sram_edge_nets] {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]] -digits 4 -verbose
        }
        set kind ""
        foreach line [split $text \n] {
            if {[regexp {^max slew} $line]} { set kind slew }
            if {[regexp {^max capacitance} $line]} { set kind cap }
            if {[regexp {^Pin (\S+) \S+ \(corner (\S+)\)} $line -> pin corner]} continue
            if {[regexp {^max (slew|capacitance)\s+([0-9.]+)} $line -> - limit]} continue
            if {[regexp {^(slew|capacitance)\s+([0-9.]+)} $line -> - value]} {
                lappend rows [list $kind [expr {$value / $limit}] $value $limit $corner $pin]
            }
        }
    }
    set out [open $file w]
    puts $out [format "%-5s %7s %10s %10s %-16s %s" kind "share" value limit corner pin]
    foreach row [lsort -real -decreasing -index 1 $rows] {
        puts $out [format "%-5s %6.1f%% %10.4f %10.4f %-16s %s" [lindex $row 0] [expr {100.0 * [lindex $row 1]}] \
            {*}[lrange $row 2 end]]
    }
    close $out
    return $rows
}
