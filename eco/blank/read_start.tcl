# ============================================================================
# read_start.tcl
# Release 1.4's final DEF read back as a database
# ============================================================================

# The fresh global route of 1.5 reads a database written from a DEF, so 1.4
# is read the same way before the two are compared
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_physical_views
read_def $::env(BLANK_START_DEF)
write_db $build_dir/start.odb
