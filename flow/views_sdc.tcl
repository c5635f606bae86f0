# ============================================================================
# views_sdc.tcl
# Hand-off constraints of one mode from the final layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode      $::env(VIEW_MODE)
set work_dir  $::env(VIEW_WORK_DIR)
file mkdir $work_dir

read_db $build_dir/final/$design_name.odb

# Parasitics before the constraints, because the port budgets count from the
# register nearest the mean clock arrival. Without a corner both are measured
# at once and one register serves both. A corner named in VIEW_CORNER is
# loaded alone, as sign-off loads it, so that its register is the one
# nearest that corner's own mean.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners   [list $::env(VIEW_CORNER)]
    set view_name ${design_name}_${mode}_$::env(VIEW_CORNER)
    foreach lib [dict get $corner_libs $::env(VIEW_CORNER)] {
        read_liberty $lib
    }
    read_spef $::env(VIEW_SPEF_DIR)/[dict get $eco_spef_corners $::env(VIEW_CORNER)].spef
} else {
    set corners   [dict keys $eco_spef_corners]
    set view_name ${design_name}_$mode
    read_timing_views
    dict for {corner name} $eco_spef_corners {
        read_spef -corner $corner $::env(VIEW_SPEF_DIR)/$name.spef
    }
}

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
# The functional mode's constraints are those of the settings, a grade's
# own where a derivative names them
read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/${design_name}_$mode.sdc"}]

write_sdc -no_timestamp -digits 6 $work_dir/$view_name.sdc

# ----------------------------------------------------------------------------
# Clock arrival behind the port budgets
# ----------------------------------------------------------------------------

set arrival [open $work_dir/$view_name.arrival w]
foreach clock {core_clk pclk} {
    lassign [at_mean_arrival $clock] -> name -> reference
    set means [lmap corner $corners {
        format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner]
    }]
    puts $arrival [join [list $clock [get_full_name $reference] {*}$means] \t]
}
close $arrival
