# ============================================================================
# stage_classes.tcl
# Setup slack by path class of one stage of the grade's layout
# ============================================================================

# A trial is judged at placement and after the clock tree by its paths: the
# stage's database with wires estimated from placement, both corners, the
# grade's functional constraints, and the endpoints sorted by the classes of
# the timing study.
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_stage $stage
read_constraints
estimate_parasitics -placement

set period [get_property [get_clocks core_clk] period]
source [file join [file dirname [info script]] classes.tcl]

set classes [endpoints_by_class max $report_dir/${stage}_endpoints_setup.tsv]
write_classes $classes max $report_dir/${stage}_classes_setup.rpt
