# ============================================================================
# views.tcl
# Hand-off LEF and Liberty of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses above
set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final/$design_name.odb
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc $func_sdc
read_spef $::env(VIEW_SPEF_DIR)/[dict get $eco_spef_corners $corner].spef

write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
