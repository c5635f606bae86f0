# ============================================================================
# spare_pockets.tcl
# Fill pockets held free for the spare stage
# ============================================================================
#
# Sourced by flow/place.tcl before global placement where the settings ask
# for it. The spare stage puts its groups into runs of fill cells of the
# routed layout, and a layout whose rows are full leaves too few such runs
# near every register. A pocket of fixed fill cells, two rows high, is put
# at each point of a square grid across the core, so that placement, the
# tree and the repairs leave it free; the spare stage later takes its fill
# out like any other. Points in an SRAM's keep-out, or whose pocket does not
# lie wholly in rows, get none. A layout may add points along the SRAMs'
# edges, which the grid reaches least, and name further points where the
# grid leaves registers out of the spare plan's reach; each named point must
# take its pocket.

proc spare_pockets {pitch width clearance {extra_points {}} {edge_spacing 0} {edge_clearance 0}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_fill_8]
    if {$master eq "NULL"} { error "spare pockets: no sg13g2_fill_8" }
    set fill_width [$master getWidth]
    set row_height [$master getHeight]
    set count [expr {int(floor([ord::microns_to_dbu $width] / double($fill_width)))}]
    set pocket_width [expr {$count * $fill_width}]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
    }

    # Points of the grid first
    set core   [$block getCoreArea]
    set step   [ord::microns_to_dbu $pitch]
    set margin [ord::microns_to_dbu $clearance]
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            lappend points [list $x $y $margin grid]
        }
    }

    # Then, where a layout asks for them, points along every SRAM edge at
    # their own clearance and the grid's pitch, each taken only if no pocket
    # stands within edge_spacing um of it
    if {$edge_spacing > 0} {
        set half [expr {$step / 2}]
        set edge [ord::microns_to_dbu [expr {max($edge_clearance, $clearance)}]]
        foreach macro $macros {
            for {set x [expr {[$macro xMin] + $half - $pocket_width / 2}]} {$x + $pocket_width <= [$macro xMax]} {incr x $step} {
                lappend points [list $x [expr {[$macro yMin] - $edge - 2 * $row_height}] $margin edge]
                lappend points [list $x [expr {[$macro yMax] + $edge + $row_height}] $margin edge]
            }
            for {set y [expr {[$macro yMin] + $half}]} {$y + 2 * $row_height <= [$macro yMax]} {incr y $step} {
                lappend points [list [expr {[$macro xMin] - $edge - $pocket_width}] $y $margin edge]
                lappend points [list [expr {[$macro xMax] + $edge + $fill_width}] $y $margin edge]
            }
        }
    }

    # Last the points that a layout names, in um, each with the grid's
    # clearance from the SRAMs or one of its own; each must take its pocket
    foreach point $extra_points {
        if {[llength $point] == 2} { lappend point $clearance }
        lappend points [list {*}[lmap value $point { ord::microns_to_dbu $value }] named]
    }

    set made    0
    set made_by [dict create grid 0 edge 0 named 0]
    set pockets {}
    set spacing [ord::microns_to_dbu $edge_spacing]
    foreach point $points {
        lassign $point x y margin kind
        # The row at or below the point, and the one above it
        set base {}
        foreach row_y [lsort -integer [dict keys $rows]] {
            if {$row_y <= $y} { set base $row_y }
        }
        if {$base eq "" || ![dict exists $rows [expr {$base + $row_height}]]} {
            if {$kind eq "named"} { error "spare pockets: no pair of rows at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um" }
            continue
        }
        set placed {}
        foreach row_y [list $base [expr {$base + $row_height}]] {
            foreach segment [dict get $rows $row_y] {
                lassign $segment x0 x1 orient site
                set site_width [$site getWidth]
                set left [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                if {$left >= $x0 && $left + $pocket_width <= $x1} {
                    lappend placed [list $row_y $left $orient]
                }
            }
        }
        set clear [expr {[llength $placed] == 2}]
        if {$clear} {
            set box [list [lindex $placed 0 1] $base [expr {[lindex $placed 0 1] + $pocket_width}] \
                         [expr {$base + 2 * $row_height}]]
            foreach macro $macros {
                if {[lindex $box 0] < [$macro xMax] + $margin && [lindex $box 2] > [$macro xMin] - $margin
                    && [lindex $box 1] < [$macro yMax] + $margin && [lindex $box 3] > [$macro yMin] - $margin} {
                    set clear 0
                }
            }
            foreach pocket $pockets {
                if {[lindex $box 0] < [lindex $pocket 2] && [lindex $box 2] > [lindex $pocket 0]
                    && [lindex $box 1] < [lindex $pocket 3] && [lindex $box 3] > [lindex $pocket 1]} {
                    set clear 0
                }
            }
        }
        if {!$clear} {
            if {$kind eq "named"} { error "spare pockets: no room for a pocket at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um" }
            continue
        }
        if {$kind eq "edge"} {
            set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
            set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
            set near 0
            foreach pocket $pockets {
                set distance [expr {abs(([lindex $pocket 0] + [lindex $pocket 2]) / 2 - $centre_x)
                                    + abs(([lindex $pocket 1] + [lindex $pocket 3]) / 2 - $centre_y)}]
                if {$distance < $spacing} { set near 1 }
            }
            if {$near} continue
        }
        foreach pocket_row $placed {
            lassign $pocket_row row_y left orient
            for {set index 0} {$index < $count} {incr index} {
                set name "FILLER_POCKET_${made}_[expr {$row_y == $base ? 0 : 1}]_$index"
                set fill [odb::dbInst_create $block $master $name]
                $fill setOrient $orient
                $fill setLocation [expr {$left + $index * $fill_width}] $row_y
                $fill setPlacementStatus FIRM
            }
        }
        lappend pockets $box
        incr made
        dict incr made_by $kind
    }
    set text "spare pockets: $made pockets of 2 rows by [ord::dbu_to_microns $pocket_width] um on a $pitch um grid"
    if {$made > [dict get $made_by grid]} {
        append text ", [dict get $made_by edge] of them along the SRAMs' edges and [dict get $made_by named] at named points"
    }
    puts $text
    return $made
}
