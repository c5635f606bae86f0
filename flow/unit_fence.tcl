# ============================================================================
# unit_fence.tcl
# Units gathered to either side of the passage above a group of SRAMs
# ============================================================================
#
# Sourced by flow/place.tcl after global placement where the settings name
# units. The only way from the centre into the gap north of the group of
# SRAMs that unit_fence_west_of names runs between the group's top and the
# SRAMs above it, and a unit split across that passage sends its own wires
# through it. Each cell of a unit in unit_fence_pattern that lies beyond the
# group's west edge, a halo out, and each cell of a unit in
# unit_fence_east_pattern that lies short of it, is mirrored through the
# passage's corner (that edge at the group's top) to the other side, and
# placement then goes on from there.

proc unit_fence_corner {} {
    set west {}
    set top  {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $::unit_fence_west_of [$inst getName]]} {
            lappend west [[$inst getBBox] xMin]
            lappend top  [[$inst getBBox] yMax]
        }
    }
    if {![llength $west]} { error "no SRAM matches $::unit_fence_west_of" }
    list [expr {[tcl::mathfunc::min {*}$west] - [ord::microns_to_dbu $::macro_halo]}] [tcl::mathfunc::max {*}$top]
}

# Mirrors the cells of a pattern that lie on the wrong side; returns how
# many moved
proc unit_gather {pattern side} {
    lassign [unit_fence_corner] corner_x corner_y
    set count 0
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        incr count
        lassign [$inst getLocation] x y
        set east [expr {$x > $corner_x && $y > $corner_y}]
        if {($side eq "west" && !$east) || ($side eq "east" && $east)} continue
        set mirrored_x [expr {2 * $corner_x - $x - [[$inst getMaster] getWidth]}]
        set mirrored_y [expr {2 * $corner_y - $y}]
        if {$side eq "east"} {
            set die [[ord::get_db_block] getCoreArea]
            set mirrored_x [expr {min(max($mirrored_x, $corner_x), [$die xMax] - [[$inst getMaster] getWidth])}]
            set mirrored_y [expr {min(max($mirrored_y, $corner_y), [$die yMax] - [[$inst getMaster] getHeight])}]
        }
        $inst setLocation $mirrored_x $mirrored_y
        incr moved
    }
    if {!$count} { error "no cell matches $pattern" }
    puts "unit gather: $moved of $count cells of $pattern moved $side of the passage at x = [ord::dbu_to_microns $corner_x] um"
    return $moved
}

# A density cap over the gap beyond the passage, in percent
proc unit_fence_gap_cap {percent} {
    lassign [unit_fence_corner] corner_x corner_y
    set core [[ord::get_db_block] getCoreArea]
    create_blockage -region [list [ord::dbu_to_microns $corner_x] [ord::dbu_to_microns $corner_y] \
        [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]] -max_density $percent
    puts "unit gather: cells beyond the passage held to $percent% density"
}
