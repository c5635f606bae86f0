# ============================================================================
# views_check.tcl
# Hand-off views timed afresh at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
set spef_name [dict get $eco_spef_corners $corner]

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $views_dir/$design_name.v
link_design $design_name

# The hand-off SDC alone: no procedure of the project's or of sign-off's is
# loaded in this session. A layout that writes it once a corner reads the
# corner's own.
if {[info exists ::env(VIEW_SDC_BY_CORNER)] && $::env(VIEW_SDC_BY_CORNER)} {
    set sdc_file $views_dir/${design_name}_${mode}_$corner.sdc
    puts "views_check sdc [file tail $sdc_file]"
} else {
    set sdc_file $views_dir/${design_name}_$mode.sdc
}
read_sdc $sdc_file
read_spef $views_dir/${design_name}_$spef_name.spef

# ----------------------------------------------------------------------------
# Annotation and slack
# ----------------------------------------------------------------------------

# A driver without parasitics counts only where its net has a load: the
# unused APB write bits and the line store's idle read port drive nothing
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
    error "cannot read report_parasitic_annotation: $annotation"
}
set loaded [expr {$partial}]
foreach name [split [string trim $names] \n] {
    set name   [string trim $name]
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} { incr loaded }
}

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "views_check %s %s setup %.6f hold %.6f unannotated %d of which loaded %d" \
    $mode $spef_name [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [expr {$count + $partial}] $loaded]
