# ============================================================================
# route_changed.tcl
# Changed nets routed with every other wire held
# ============================================================================
#
# The router moves neighbouring wires even when they are fixed, so this
# scratch session holds them as special wires: every net whose wiring comes
# near a changed net becomes special with its own shapes, nets farther away
# are dropped from the session, and only the changed nets are routed. The
# stage then takes the changed nets' wiring from this session's DEF.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set margin [expr {[info exists ::env(BLANK_ROUTE_MARGIN)] ? $::env(BLANK_ROUTE_MARGIN) : 60}]

read_physical_views
read_def $build_dir/connect.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set changed {}
set file [open $build_dir/changed_nets.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set net [$block findNet [lindex [split $line \t] 0]]
    if {$net eq "NULL"} { error "changed net [lindex [split $line \t] 0] is not in the layout" }
    lappend changed $net
}
close $file

# ----------------------------------------------------------------------------
# Window around the changed nets' pins
# ----------------------------------------------------------------------------

set xs {}
set ys {}
foreach net $changed {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set reach [expr {round($margin * $dbu)}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
puts "route_changed: window [lmap v $window {expr {$v / double($dbu)}}] um"
set file [open $build_dir/route_window.txt w]
puts $file [lmap v $window {expr {$v / double($dbu)}}]
close $file

# ----------------------------------------------------------------------------
# Held nets as special wires, far nets out
# ----------------------------------------------------------------------------

set held {}
set dropped 0
set boxes 0
set is_changed [dict create]
foreach net $changed { dict set is_changed [$net getName] 1 }
lassign $window wx0 wy0 wx1 wy1
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $is_changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        odb::dbNet_destroy $net
        incr dropped
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} {
        odb::dbNet_destroy $net
        incr dropped
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "route_changed: [llength $held] nets held as $boxes special shapes, $dropped nets out of the session, [llength $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set_routing_resources
file delete -force $report_dir/blank_route_congestion.rpt $report_dir/blank_route_drc.rpt
global_route -congestion_report_file $report_dir/blank_route_congestion.rpt
if {![file exists $report_dir/blank_route_congestion.rpt]} {
    set file [open $report_dir/blank_route_congestion.rpt w]
    puts $file "no gcell edge over its adjusted capacity"
    close $file
}
set cells [llength [$block getInsts]]
detailed_route -output_drc $report_dir/blank_route_drc.rpt -droute_end_iter $route_iterations -bridge_antennas -no_timing
if {[llength [$block getInsts]] != $cells} { error "the router added [expr {[llength [$block getInsts]] - $cells}] cells" }

set unrouted {}
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] changed nets are not routed: [lrange $unrouted 0 4]" }

# The held shapes go before the DEF is written, since some are patches that
# DEF's special wiring cannot hold; the stage reads only the changed nets
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $build_dir/route_changed.def
