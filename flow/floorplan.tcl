# ============================================================================
# floorplan.tcl
# Outline, SRAMs, pins, scan flops and power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design_name
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_h  [ord::dbu_to_microns [$site getHeight]]
set site_w [ord::dbu_to_microns [$site getWidth]]

# Core edges on the site grid
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + floor(($die_width - 2 * $core_margin) / $site_w) * $site_w}]
set core_uy [expr {$core_ly + floor(($die_height - 2 * $core_margin) / $row_h) * $row_h}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Outline that the 56% rule gives for this netlist, with scan flops
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area  0.0
set sram_area  0.0
set units      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
        continue
    }
    set unit [unit_of [$inst getName]]
    set area [master_area $master]
    set flop [dict exists $scan_twins [$master getName]]
    if {$flop} {
        set scanned [master_area [$db findMaster [dict get $scan_twins [$master getName]]]]
    } else {
        set scanned $area
    }
    set cell_area [expr {$cell_area + $scanned}]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0 0.0} }
    lassign [dict get $units $unit] count flops synth_area scan_area
    dict set units $unit [list [incr count] [expr {$flops + $flop}] \
        [expr {$synth_area + $area}] [expr {$scan_area + $scanned}]]
}

set by_unit [open $report_dir/synth_units.rpt w]
puts $by_unit [format "%-28s %9s %8s %12s %12s" unit cells flops "area um2" "scanned um2"]
set totals {0 0 0.0 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
    puts $by_unit [format "%-28s %9d %8d %12.0f %12.0f" $unit {*}[dict get $units $unit]]
    set totals [lmap total $totals value [dict get $units $unit] { expr {$total + $value} }]
}
puts $by_unit [format "%-28s %9d %8d %12.0f %12.0f" total {*}$totals]
close $by_unit

# A die of w = 1.5 h whose core, inset by the margin, holds that area
set core_area  [expr {$cell_area / $target_utilization + $sram_area}]
set sized_h    [expr {(5 * $core_margin + sqrt($core_margin ** 2 + 6 * $core_area)) / 3}]
set sized_w    [expr {1.5 * $sized_h}]
set free_area  [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $sram_area}]
set outline [open $report_dir/outline.rpt w]
puts $outline [format "%-28s %12.0f um2" "standard cells, scanned"  $cell_area]
puts $outline [format "%-28s %12.0f um2" "SRAMs"                    $sram_area]
puts $outline [format "%-28s %12.1f x %.1f um" "die"                $die_width $die_height]
puts $outline [format "%-28s %12.1f %%" "utilization less SRAMs"    [expr {100.0 * $cell_area / $free_area}]]
puts $outline [format "%-28s %12.1f x %.1f um, %.3f mm2" "die at [expr {round(100 * $target_utilization)}]%" $sized_w $sized_h [expr {$sized_w * $sized_h / 1e6}]]
close $outline
if {$die_width * $die_height > $die_area_ceiling} {
    error "die of [expr {$die_width * $die_height / 1e6}] mm2 is over the ceiling"
}

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

proc macros_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc place_sram {name x y orientation} {
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set nb    [macros_named $nb_pattern]
set green [macros_named $green_pattern]
set ratio [macros_named $ratio_pattern]
set line  [macros_named $line_pattern]
if {[llength $nb] != 3 || [llength $green] != 4 || [llength $ratio] != 4 || [llength $line] != 1} {
    error "SRAM groups found: nb [llength $nb], green [llength $green], ratio [llength $ratio], line [llength $line]"
}

set band_master [$db findMaster $band_sram]
set band_long   [ord::dbu_to_microns [$band_master getWidth]]
set band_short  [ord::dbu_to_microns [$band_master getHeight]]
set line_master [$db findMaster $line_sram]
set line_short  [ord::dbu_to_microns [$line_master getHeight]]

# The compact outline has a plan of its own
if {$floorplan_plan eq "compact"} {
    source [file join [file dirname [info script]] compact macros.tcl]
} else {
    # Turned pairs: two columns of two, pins facing the channel between them
    set pair_width  [expr {2 * $band_short + $macro_channel}]
    set upper_south [expr {$core_uy - $band_long}]
    set lower_south [expr {$upper_south - $macro_stack_gap - $band_long}]
    set inner_west  [expr {$core_lx + $band_short + $macro_channel}]

    # West pair
    place_sram [lindex $nb 0]    $core_lx     $upper_south R90
    place_sram [lindex $nb 1]    $core_lx     $lower_south R90
    place_sram [lindex $green 3] $inner_west  $upper_south R270
    place_sram [lindex $nb 2]    $inner_west  $lower_south R270

    # East pair
    set east_outer [expr {$core_ux - $band_short}]
    set east_inner [expr {$core_ux - $pair_width}]
    set east_upper [expr {$core_ly + $band_long + $macro_stack_gap}]
    place_sram [lindex $ratio 0] $east_inner  $east_upper R90
    place_sram [lindex $ratio 1] $east_inner  $core_ly    R90
    place_sram [lindex $ratio 2] $east_outer  $east_upper R270
    place_sram [lindex $ratio 3] $east_outer  $core_ly    R270

    # North strip, pins facing south
    set strip_west [expr {$core_lx + $pair_width + $macro_halo}]
    place_sram [lindex $green 0] $strip_west [expr {$core_uy - $band_short}] R0

    # South strip, pins facing north
    place_sram [lindex $green 1] $strip_west $core_ly MX
    place_sram [lindex $green 2] [expr {$strip_west + $band_long + $macro_stack_gap}] $core_ly MX

    # Line store in the south-west, pins facing north
    place_sram [lindex $line 0] $core_lx $core_ly MX

    # Rows around the SRAMs. The kit's cells hold their own well ties, so no tap
    # cells are placed.
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    # The channels between the turned SRAMs would fill up with the bands' logic
    # and crowd the routes to the SRAM pins. Soft blockages keep placement out
    # of them but let legalization put the capture flops there. A density cap
    # (-max_density) acted as a full blockage, which pushed the capture flops
    # away from the pins.
    set west_channel [list [expr {$core_lx + $band_short}] $lower_south $inner_west $core_uy]
    set east_channel [list [expr {$east_inner + $band_short}] $core_ly $east_outer [expr {$east_upper + $band_long}]]
    foreach channel [list $west_channel $east_channel] {
        create_blockage -region $channel -soft
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# A derivative places its pins in the edge and order of a table
if {$pin_table ne ""} {
    source [file join [file dirname [info script]] compact pins.tcl]
} else {
    # Video inputs on the west edge, between the line store and the west pair
    set video_south [expr {$core_ly + $line_short + $macro_halo}]
    set video_north [expr {$lower_south - $macro_halo}]
    set_io_pin_constraint -pin_names [ports_named {s_nb_* s_wl_*}] \
        -region left:$video_south-$video_north

    # Overlay on the east edge, above the east pair
    set overlay_south [expr {$east_upper + $band_long + $macro_halo}]
    set_io_pin_constraint -pin_names [ports_named m_ov_*] \
        -region right:$overlay_south-$die_height

    # APB, clocks, resets and scan on the north edge, east of the north strip
    set north_west [expr {$strip_west + $band_long + $macro_halo}]
    set_io_pin_constraint -pin_names [ports_named {apb_* core_clk pclk core_rst_n presetn scan_*}] \
        -region top:$north_west-$die_width

    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Each flop becomes its scan twin with the same name and connections, its
# scan enable on scan_en and its scan input left for stitching.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name  [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $links { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

set scan_masters [dict values $scan_twins]
set unscanned {}
foreach cell [all_registers -cells] {
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [$master getName] in $scan_masters} continue
    lappend unscanned "[get_full_name $cell] ([$master getName])"
}
if {[llength $unscanned]} {
    error "registers without a scan twin: [lrange $unscanned 0 9]"
}
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1 and TopMetal1 straps, which are the block's
# supply pins. The straps are close enough that every row piece in the
# 80 um channels between the turned SRAMs meets one strap of each net.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1} -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright SRAMs: Metal5 straps across their Metal4 supply pins. A Metal5
# mesh over the whole core stops the grid builder (PDN-0179), since Metal5
# runs beside the rails, so Metal5 is drawn over these SRAMs alone.
define_pdn_grid -macro -name sram_upright -cells {RM_IHPSG13_.*} -orient {R0 MX R180 MY} \
    -voltage_domains CORE -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid sram_upright -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned SRAMs: their Metal4 pins run beside Metal5, so TopMetal1 reaches
# them through stacked vias.
define_pdn_grid -macro -name sram_turned -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen -failed_via_report $report_dir/floorplan_failed_vias.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/floorplan_grid_$net.rpt
}

save_stage floorplan
