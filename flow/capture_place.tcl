# ============================================================================
# capture_place.tcl
# Read-data flops at their SRAM's pins
# ============================================================================
#
# Sourced by flow/place.tcl where the settings ask for it. Before global
# placement each register whose D an SRAM output drives is put just outside
# the SRAM's halo, in front of its pin, and held there while the other
# cells are placed around it; legalization then settles it into the rows.
# The wire and buffers between an SRAM and its read-data flop otherwise cost
# the read up to 0.3 ns of a period that its access time nearly fills.

proc capture_flops_to_pins {} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
    set row  [ord::microns_to_dbu 3.78]
    set held {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        set index 0
        foreach output [$sram getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [$output getAvgXY] ok px py
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "D"} continue
                set flop [$load getInst]
                set width  [[$flop getMaster] getWidth]
                set height [[$flop getMaster] getHeight]
                # Two staggered rows in front of the pin's edge
                set step [expr {($index % 2) * $row}]
                set gaps [list [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right \
                               [expr {$py - [$box yMin]}] bottom [expr {[$box yMax] - $py}] top]
                set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
                switch -- $edge {
                    left   { set x [expr {[$box xMin] - $halo - $width - $step}]; set y [expr {$py - $height / 2}] }
                    right  { set x [expr {[$box xMax] + $halo + $step}];          set y [expr {$py - $height / 2}] }
                    bottom { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $height - $step}] }
                    top    { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo + $step}] }
                }
                $flop setLocation $x $y
                $flop setPlacementStatus FIRM
                lappend held $flop
                incr index
            }
        }
    }
    puts "capture placement: [llength $held] read-data flops held at their SRAM pins"
    return $held
}

proc capture_flops_release {held} {
    foreach flop $held { $flop setPlacementStatus PLACED }
}
