# ============================================================================
# common.tcl
# Views, constraints and saving shared by the stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir $report_dir

proc read_timing_views {} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    set_dont_use $::dont_use_cells
}

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
}

proc read_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_timing_views
}

proc read_constraints {} {
    source $::platform_dir/setRC.tcl
    set_extraction_rules_file $::rcx_rules
    read_sdc $::func_sdc
}

proc set_routing_resources {} {
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
    dict for {layer share} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Unit of an instance: its top-level module, or one level further inside a
# container such as the search
proc unit_of {name} {
    set levels [lrange [split [string map {\\ {}} $name] .] 0 end-1]
    if {![llength $levels]} { return (top) }
    set depth [expr {[lindex $levels 0] in $::unit_containers ? 2 : 1}]
    regsub -all {\[[0-9]+\]} [join [lrange $levels 0 $depth-1] .] {[*]} unit
    return $unit
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc report_to {name script} {
    uplevel 1 [list with_output_to_variable ::report_text $script]
    set file [open $::report_dir/$name.rpt w]
    puts -nonewline $file $::report_text
    close $file
}
