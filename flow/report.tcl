# ============================================================================
# report.tcl
# Timing, SRAM read, window and congestion reports
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_stage $stage
read_constraints
if {[info exists ::env(REPORT_SPEF_DIR)]} {
    dict for {corner name} $eco_spef_corners {
        read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$name.spef
    }
} elseif {$stage eq "route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc pin_instance {pin} {
    get_full_name [get_cells -of_objects $pin]
}

# ----------------------------------------------------------------------------
# Area and timing summary
# ----------------------------------------------------------------------------

report_to ${stage}_summary {
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_to ${stage}_setup {
    report_checks -path_delay max -corner slow -group_path_count 20 \
        -fields {slew capacitance fanout} -format full_clock_expanded
}

# ----------------------------------------------------------------------------
# Worst setup paths by unit
# ----------------------------------------------------------------------------

# Endpoints within a tenth of the core_clk period of failing, by unit
set near_slack [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set by_unit {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $worst_path_count \
                  -endpoint_path_count 1 -slack_max $near_slack] {
    set slack [get_property $path slack]
    set unit  [unit_of [pin_instance [get_property $path endpoint]]]
    if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit [list 0 $slack $path]
    }
    lassign [dict get $by_unit $unit] count worst worst_path
    dict set by_unit $unit [list [expr {$count + 1}] $worst $worst_path]
}

set units [open $report_dir/${stage}_units.rpt w]
puts $units [format "%-40s %10s %12s  %s" unit endpoints "worst (ns)" "startpoint of the worst"]
set ranked [lsort -real -index 1 [lmap {unit entry} $by_unit { list $unit [lindex $entry 1] }]]
foreach entry $ranked {
    lassign [dict get $by_unit [lindex $entry 0]] count worst path
    puts $units [format "%-40s %10d %12.3f  %s" [lindex $entry 0] $count $worst \
        [get_full_name [get_property $path startpoint]]]
}
puts $units "\nendpoints with less than [format %.2f $near_slack] ns of setup slack, among the $worst_path_count worst"
close $units

report_to ${stage}_unit_paths {
    foreach entry $ranked {
        lassign [dict get $by_unit [lindex $entry 0]] count worst path
        puts "\n==== [lindex $entry 0]"
        report_checks -path_delay max -corner slow -to [get_property $path endpoint] -fields {slew capacitance fanout}
    }
}

# ----------------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------------

set reads [open $report_dir/${stage}_sram_reads.rpt w]
puts $reads [format "%-48s %10s  %s" SRAM "slack (ns)" endpoint]
set sram_paths {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName }]] {
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    set path [lindex [find_timing_paths -path_delay max -corner slow -from $outputs] 0]
    lappend sram_paths $path
    puts $reads [format "%-48s %10.3f  %s" [string map {\\ {}} $inst] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $reads
report_to ${stage}_sram_read_paths {
    foreach path $sram_paths {
        report_checks -path_delay max -corner slow -to [get_property $path endpoint] \
            -from [get_property $path startpoint] -fields {slew capacitance fanout}
    }
}

# ----------------------------------------------------------------------------
# Window to lane network
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] window_nets.tcl]
set window_nets [lmap entry [window_networks $block] {
    lassign $entry register span routed reach slack lanes
    list $register $span $reach $slack $lanes
}]
set window [open $report_dir/${stage}_window_nets.rpt w]
puts $window "window to lane networks: [llength $window_nets]"
puts $window "wire: sum of the half perimeters of the network's net pin boxes"
set columns "%-52s %10s %10s %10s %6s"
set row     "%-52s %10.1f %10.1f %10.3f %6d"
puts $window "\nlongest wire"
puts $window [format $columns register "wire um" "reach um" "slack ns" lanes]
foreach entry [lrange [lsort -real -decreasing -index 1 $window_nets] 0 9] {
    puts $window [format $row {*}$entry]
}
puts $window "\nleast slack"
puts $window [format $columns register "wire um" "reach um" "slack ns" lanes]
foreach entry [lrange [lsort -real -index 3 $window_nets] 0 9] {
    puts $window [format $row {*}$entry]
}
close $window

# ----------------------------------------------------------------------------
# Congestion over the window
# ----------------------------------------------------------------------------

# Demand is the wire of the global routes in each bin and layer, against
# the bin's tracks less the layer's adjustment.
if {$stage ne "route"} {
    set_routing_resources
    report_to ${stage}_global_route {
        global_route -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.drc
    }
}
write_global_route_segments $report_dir/${stage}_routes.txt

set window_x {}
set window_y {}
foreach inst [$block getInsts] {
    if {[string match $window_pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend window_x $x
        lappend window_y $y
    }
}
set window_x [lsort -integer $window_x]
set window_y [lsort -integer $window_y]
set count [llength $window_x]
set box_lx [lindex $window_x [expr {$count / 50}]]
set box_ux [lindex $window_x [expr {$count - 1 - $count / 50}]]
set box_ly [lindex $window_y [expr {$count / 50}]]
set box_uy [lindex $window_y [expr {$count - 1 - $count / 50}]]
set bins 8
set bin_w [expr {($box_ux - $box_lx) / double($bins)}]
set bin_h [expr {($box_uy - $box_ly) / double($bins)}]

set demand {}
set routes [open $report_dir/${stage}_routes.txt]
while {[gets $routes line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x1 y1 layer x2 y2 other
    if {$layer ne $other || ![dict exists $layer_adjustments $layer]} continue
    if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
    if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
    for {set i 0} {$i < $bins} {incr i} {
        set lx [expr {$box_lx + $i * $bin_w}]
        set dx [expr {min($lx + $bin_w, $x2) - max($lx, $x1)}]
        if {$dx < 0 || ($dx == 0 && $x1 != $x2)} continue
        for {set j 0} {$j < $bins} {incr j} {
            set ly [expr {$box_ly + $j * $bin_h}]
            set dy [expr {min($ly + $bin_h, $y2) - max($ly, $y1)}]
            if {$dy < 0 || ($dy == 0 && $y1 != $y2)} continue
            dict incr demand "$layer $i $j" [expr {int($dx + $dy)}]
        }
    }
}
close $routes
file delete $report_dir/${stage}_routes.txt

set tech [[ord::get_db] getTech]
set congestion [open $report_dir/${stage}_window_congestion.rpt w]
puts $congestion [format "window box %.0f %.0f %.0f %.0f um, %d x %d bins" \
    [ord::dbu_to_microns $box_lx] [ord::dbu_to_microns $box_ly] \
    [ord::dbu_to_microns $box_ux] [ord::dbu_to_microns $box_uy] $bins $bins]
puts $congestion [format "%-8s %10s %10s" layer "mean %" "worst %"]
dict for {layer_name adjustment} $layer_adjustments {
    set layer [$tech findLayer $layer_name]
    set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? $track_y_pitch : $track_x_pitch}]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? $bin_h : $bin_w}]
    set along  [expr {[$layer getDirection] eq "HORIZONTAL" ? $bin_w : $bin_h}]
    set capacity [expr {[ord::dbu_to_microns [expr {int($across)}]] / $pitch * $along * (1.0 - $adjustment)}]
    set total 0.0
    set worst 0.0
    for {set i 0} {$i < $bins} {incr i} {
        for {set j 0} {$j < $bins} {incr j} {
            set used [expr {[dict exists $demand "$layer_name $i $j"] ? [dict get $demand "$layer_name $i $j"] : 0}]
            set share [expr {100.0 * $used / $capacity}]
            set total [expr {$total + $share}]
            set worst [expr {max($worst, $share)}]
        }
    }
    puts $congestion [format "%-8s %10.1f %10.1f" $layer_name [expr {$total / ($bins * $bins)}] $worst]
}
close $congestion
