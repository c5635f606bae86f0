# ============================================================================
# classes.tcl
# Path classes of the timing study, shared by the study of a final layout
# and the stage reports of the grade's flow
# ============================================================================

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

set ratio_units  {u_ratio u_calibration u_ratio_row_pipe u_ratio_start_pipe u_nb_return_pipe
                  u_green_return_pipe u_ratio_return_pipe}
set egress_units {u_smooth u_smoothed_pipe u_colour_map u_egress u_pixel_pipe u_pixel_tag_pipe
                  u_field_state_pipe}
set band_units   {u_nb_band u_green_band u_ratio_band}
set search_units {u_search u_search.u_window u_search.u_block u_search.u_control}

proc master_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_property [get_cells -of_objects $pin] ref_name
}

proc instance_of {pin} {
    get_full_name [get_cells -of_objects $pin]
}

# Top-level unit of an instance, or one level down inside the search
proc unit_of {name} {
    set levels [lrange [split [string map {\\ {}} $name] .] 0 end-1]
    if {![llength $levels]} { return (top) }
    set depth [expr {[lindex $levels 0] eq "u_search" ? 2 : 1}]
    regsub -all {\[[0-9]+\]} [join [lrange $levels 0 $depth-1] .] {[*]} unit
    return $unit
}

# A path from an unclocked start, such as a reset pin, has no clock there
proc clock_name {path property} {
    if {[catch {get_full_name [get_property $path $property]} name] || $name eq "NULL"} {
        return ""
    }
    return $name
}

proc class_of {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [clock_name $path startpoint_clock]
    set end_clock   [clock_name $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return "APB crossing"
    }
    if {[get_full_name $start] in {core_rst_n presetn}} {
        return "reset pins"
    }
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return [expr {$end_clock eq "pclk" || $start_clock eq "pclk" ? "APB ports" : "video and scan ports"}]
    }
    if {$end_clock eq "pclk"} {
        return "APB registers on pclk"
    }
    set start_master [master_of $start]
    set end_master   [master_of $end]
    if {$start_master in $::sram_masters} {
        return "read [instance_of $start]"
    }
    if {$end_master in $::sram_masters} {
        return "SRAM address, data and enables"
    }
    if {$end_master in $::gate_masters} {
        return "clock gates"
    }
    set start_unit [unit_of [instance_of $start]]
    set end_unit   [unit_of [instance_of $end]]
    if {$start_unit eq "u_search.u_window" && $end_unit eq "u_search.g_lane\[*\]"} {
        return "window-to-lane network"
    }
    if {$end_unit in {u_search.g_lane[*] u_search.u_min_select}} {
        return "SAD trees and minimum select"
    }
    if {$end_unit in $::ratio_units} { return "ratio and calibration" }
    if {$end_unit in $::egress_units} { return "smoothing and egress" }
    if {$end_unit eq "u_ingress"} { return "ingress and log" }
    if {$end_unit in $::band_units} { return "band access frames" }
    if {$end_unit in $::search_units} { return "window loading, block and search control" }
    return "APB registers on core_clk, synchronizers and resets"
}

# ----------------------------------------------------------------------------
# Every endpoint by class
# ----------------------------------------------------------------------------

# The worst path to each endpoint names the endpoint's class
proc endpoints_by_class {side file} {
    set table [open $file w]
    puts $table [join {class slack endpoint startpoint} \t]
    set classes {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set class [class_of $path]
        puts $table [join [list $class [format %.4f $slack] [get_full_name [get_property $path endpoint]] \
                               [get_full_name [get_property $path startpoint]]] \t]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0 0 1e9]
        }
        lassign [dict get $classes $class] count failing near worst
        incr count
        if {$slack < 0} { incr failing }
        if {$slack < 0.25} { incr near }
        dict set classes $class [list $count $failing $near [expr {min($worst, $slack)}]]
    }
    close $table
    return $classes
}

proc write_classes {classes side file} {
    set out [open $file w]
    puts $out [format "%-44s %9s %8s %8s %10s %10s" class endpoints failing "< 0.25" "worst (ns)" \
                   [expr {$side eq "max" ? "period (ns)" : ""}]]
    set ranked [lsort -real -index 1 [lmap {class entry} $classes { list $class [lindex $entry 3] }]]
    foreach entry $ranked {
        set class [lindex $entry 0]
        lassign [dict get $classes $class] count failing near worst
        set shortest ""
        if {$side eq "max" && $class ni {"APB crossing" "APB ports" "APB registers on pclk" "reset pins"}} {
            set shortest [format %.3f [expr {$::period - $worst}]]
        }
        puts $out [format "%-44s %9d %8d %8d %10.3f %10s" $class $count $failing $near $worst $shortest]
    }
    close $out
}
