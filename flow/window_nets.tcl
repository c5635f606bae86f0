# ============================================================================
# window_nets.tcl
# Window to lane networks of a layout
# ============================================================================

# Each pair register bit and the buffers that repair put behind it, as one
# network: its span is the sum of its nets' pin boxes (half perimeter), its
# routed wire the sum of their routed lengths, zero before detailed routing,
# and its reach the farthest lane pin from the register.
proc follow_network {net} {
    set span   0.0
    set routed 0.0
    set lanes  {}
    set pins   {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::lane_pattern [$inst getName]]} {
            regexp "^(.*?\\.$::lane_instance)\\." [$inst getName] -> lane
            lappend lanes $lane
            lappend pins $iterm
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [follow_network [$output getNet]] more_span more_routed more_lanes more_pins
                    set span   [expr {$span + $more_span}]
                    set routed [expr {$routed + $more_routed}]
                    set lanes  [concat $lanes $more_lanes]
                    set pins   [concat $pins $more_pins]
                }
            }
        }
    }
    set box  [$net getTermBBox]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set routed [expr {$routed + [ord::dbu_to_microns [$wire getLength]]}]
    }
    list [expr {$span + [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}] $routed $lanes $pins
}

# One entry for each pair register output that feeds a lane: register, span,
# routed wire, reach, setup slack at the register's output and lane count
proc window_networks {block} {
    set networks {}
    foreach inst [$block getInsts] {
        if {![string match $::window_pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [follow_network [$iterm getNet]] span routed lanes pins
            if {![llength $lanes]} continue
            lassign [$iterm getAvgXY] ok x0 y0
            set reach 0.0
            foreach pin $pins {
                lassign [$pin getAvgXY] ok x y
                set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]])}]
            }
            set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            lappend networks [list [$inst getName] $span $routed $reach $slack [llength [lsort -unique $lanes]]]
        }
    }
    return $networks
}
