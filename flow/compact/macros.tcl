# ============================================================================
# macros.tcl
# SRAMs, row cuts and channel blockages of the compact outline
# ============================================================================
#
# Sourced by flow/floorplan.tcl in place of 1.0's SRAM placement, with the
# core edges, the SRAM groups and the macro sizes already set there.

# Turned pairs: two columns of two, pins facing the channel between them
set pair_width  [expr {2 * $band_short + $macro_channel}]
set upper_south [expr {$core_uy - $band_long}]
set lower_south [expr {$upper_south - $macro_stack_gap - $band_long}]
set inner_west  [expr {$core_lx + $band_short + $macro_channel}]

# West pair in the north-west corner, as in 1.0
place_sram [lindex $nb 0]    $core_lx     $upper_south R90
place_sram [lindex $nb 1]    $core_lx     $lower_south R90
place_sram [lindex $green 3] $inner_west  $upper_south R270
place_sram [lindex $nb 2]    $inner_west  $lower_south R270

# East pair in the south-east corner, as in 1.0
set east_outer [expr {$core_ux - $band_short}]
set east_inner [expr {$core_ux - $pair_width}]
set east_upper [expr {$core_ly + $band_long + $macro_stack_gap}]
place_sram [lindex $ratio 0] $east_inner  $east_upper R90
place_sram [lindex $ratio 1] $east_inner  $core_ly    R90
place_sram [lindex $ratio 2] $east_outer  $east_upper R270
place_sram [lindex $ratio 3] $east_outer  $core_ly    R270

# North strip: G0 and G2, pins facing south. G2 reaches over the east pair,
# whose top leaves 88 um to the strip.
set strip_west [expr {$core_lx + $pair_width + $macro_halo}]
set strip_east [expr {$strip_west + $band_long + $macro_stack_gap}]
place_sram [lindex $green 0] $strip_west [expr {$core_uy - $band_short}] R0
place_sram [lindex $green 2] $strip_east [expr {$core_uy - $band_short}] R0

# South strip: G1 alone, pins facing north
place_sram [lindex $green 1] $strip_west $core_ly MX

# Line store in the south-west corner under the west pair, pins facing north
# into the gap below the pair, as in 1.0
place_sram [lindex $line 0] $core_lx $core_ly MX
if {$core_ly + $line_short + 2 * $macro_halo > $lower_south} {
    error "no rows between the line store and the west pair"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the pair channels, as in 1.0
set west_channel [list [expr {$core_lx + $band_short}] $lower_south $inner_west $core_uy]
set east_channel [list [expr {$east_inner + $band_short}] $core_ly $east_outer [expr {$east_upper + $band_long}]]
foreach channel [list $west_channel $east_channel] {
    create_blockage -region $channel -soft
}

# Pin spans: video in the gap between the line store and the west pair,
# overlay above the east pair, APB, clocks, resets and scan east of the
# north strip
set pin_spans [dict create \
    west  [list [expr {$core_ly + $line_short + 2.0}] [expr {$lower_south - 2.0}]] \
    east  [list [expr {$east_upper + $band_long + $macro_halo}] $core_uy] \
    north [list [expr {$strip_east + $band_long + $macro_halo}] $core_ux]]
