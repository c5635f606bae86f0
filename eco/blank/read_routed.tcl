# ============================================================================
# read_routed.tcl
# Spliced DEF of the change saved as the stage's database
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_physical_views
read_def $build_dir/blank.def
check_placement
write_db $build_dir/blank.odb
