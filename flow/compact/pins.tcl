# ============================================================================
# pins.tcl
# Pins of the compact outline in release 1.1's edge and order
# ============================================================================
#
# Sourced by flow/floorplan.tcl with pin_spans set by the SRAM placement.
# An edge whose 1.1 pins fit its span keeps their positions. Any other edge
# keeps 1.1's spacing in the span's middle where the span allows, and is
# scaled down to the span otherwise. Positions are snapped to the layer's
# tracks, at least two tracks apart, and the pins are fixed, so that
# placement does not reorder them.

set table [open $pin_table]
set rows {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] edge order port layer position width depth
    dict lappend rows $edge [list $order $port $layer $position $width $depth]
}
close $table

set placed_pins 0
dict for {edge pins} $rows {
    if {![dict exists $pin_spans $edge]} { error "no span for the $edge edge" }
    lassign [dict get $pin_spans $edge] span_lo span_hi
    set pins  [lsort -integer -index 0 $pins]
    set first [lindex $pins 0 3]
    set last  [lindex $pins end 3]
    set scale [expr {min(1.0, ($span_hi - $span_lo) / ($last - $first))}]
    if {$first >= $span_lo && $last <= $span_hi} {
        set start $first
    } else {
        set start [expr {($span_lo + $span_hi) / 2 - $scale * ($last - $first) / 2}]
    }
    set pitch [expr {$edge eq "north" ? $track_x_pitch : $track_y_pitch}]
    # Track indices in order, at least two tracks apart: forward from the
    # span's start, then back from its end where the forward pass ran over
    set lo [expr {int(ceil($span_lo / $pitch - 1e-6))}]
    set hi [expr {int(floor($span_hi / $pitch + 1e-6))}]
    set tracks {}
    set previous [expr {$lo - 2}]
    foreach pin $pins {
        set along [expr {$start + $scale * ([lindex $pin 3] - $first)}]
        set previous [expr {max(int(round($along / $pitch)), $previous + 2)}]
        lappend tracks $previous
    }
    set next [expr {$hi + 2}]
    for {set i [expr {[llength $tracks] - 1}]} {$i >= 0} {incr i -1} {
        set next [expr {min([lindex $tracks $i], $next - 2)}]
        lset tracks $i $next
    }
    if {[lindex $tracks 0] < $lo} {
        error "[llength $pins] pins do not fit the $edge span $span_lo to $span_hi"
    }
    foreach pin $pins track $tracks {
        lassign $pin order port layer position width depth
        set along [expr {$track * $pitch}]
        switch -- $edge {
            west  { set at [list [expr {$width / 2}] $along] }
            east  { set at [list [expr {$die_width - $width / 2}] $along] }
            north { set at [list $along [expr {$die_height - $depth / 2}]] }
        }
        place_pin -pin_name $port -layer $layer -location $at -pin_size [list $width $depth]
        incr placed_pins
    }
}
puts "pins placed from $pin_table: $placed_pins"
