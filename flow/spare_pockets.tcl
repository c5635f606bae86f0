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
# lie wholly in rows, get none.

proc spare_pockets {pitch width clearance} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_fill_8]
    if {$master eq "NULL"} { error "spare pockets: no sg13g2_fill_8" }
    set fill_width [$master getWidth]
    set row_height [$master getHeight]
    set count [expr {int(floor([ord::microns_to_dbu $width] / double($fill_width)))}]
    set pocket_width [expr {$count * $fill_width}]

    set keep_outs {}
    set margin [ord::microns_to_dbu $clearance]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
    }

    set core  [$block getCoreArea]
    set step  [ord::microns_to_dbu $pitch]
    set made  0
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            # The row at or below the point, and the one above it
            set base {}
            foreach row_y [lsort -integer [dict keys $rows]] {
                if {$row_y <= $y} { set base $row_y }
            }
            if {$base eq "" || ![dict exists $rows [expr {$base + $row_height}]]} continue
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
            if {[llength $placed] != 2} continue
            set box [list [lindex $placed 0 1] $base [expr {[lindex $placed 0 1] + $pocket_width}] \
                         [expr {$base + 2 * $row_height}]]
            set clear 1
            foreach keep_out $keep_outs {
                if {[lindex $box 0] < [lindex $keep_out 2] && [lindex $box 2] > [lindex $keep_out 0]
                    && [lindex $box 1] < [lindex $keep_out 3] && [lindex $box 3] > [lindex $keep_out 1]} {
                    set clear 0
                }
            }
            if {!$clear} continue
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
            incr made
        }
    }
    puts "spare pockets: $made pockets of 2 rows by [ord::dbu_to_microns $pocket_width] um on a $pitch um grid"
    return $made
}
