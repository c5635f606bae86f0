# ============================================================================
# downsize.tcl
# Cells sized down on the routed database where slack allows
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set start_db [expr {[info exists ::env(DOWNSIZE_START_DB)] ? $::env(DOWNSIZE_START_DB) : ""}]
set spef_dir [expr {[info exists ::env(DOWNSIZE_SPEF_DIR)] ? $::env(DOWNSIZE_SPEF_DIR) : ""}]
if {$start_db eq "" || $spef_dir eq ""} { error "DOWNSIZE_START_DB and DOWNSIZE_SPEF_DIR must be set" }
set activity_file [expr {[info exists ::env(DOWNSIZE_ACTIVITY)] ? $::env(DOWNSIZE_ACTIVITY) : ""}]
set started [clock seconds]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Setup slack kept at the outputs of every resized cell and of its loads,
# on the start layout's parasitics. Rerouting the resized cells' nets took
# up to 0.125 ns off a path through them on sign-off's parasitics of
# release 1.6's downsized layout (trial d2), so 0.2 ns leaves 75 ps more.
if {![info exists downsize_setup_margin]} { set downsize_setup_margin 0.20 }

# No swap takes hold below the margin that the hold repair kept, nor makes
# worse a hold slack that already lies under it
if {![info exists downsize_hold_bar]} { set downsize_hold_bar $eco_hold_margin }

# Percent of Liberty's slew and capacitance limits kept in hand, as the
# layout's own repair keeps on the memory test's layout
if {![info exists downsize_slew_margin]} { set downsize_slew_margin 30 }
if {![info exists downsize_cap_margin]}  { set downsize_cap_margin 30 }

# Output slew of a resized cell at the slow corner. Sign-off read the
# rerouted wires of resized cells up to 20% heavier than before, and on
# release 1.6's layout cells resized to 0.8 to 1.5 ns of slew then lost up
# to 0.26 ns of setup slack (trial d1).
if {![info exists downsize_max_slew]} { set downsize_max_slew 0.5 }

# Least power that a swap must save at the typical corner, in W. Smaller
# savings would add rerouted nets for nothing.
if {![info exists downsize_least_gain]} { set downsize_least_gain 1.0e-8 }

set typical_spef typ_1p20V_25C
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $sram_dir/lib/${band_sram}_typ_1p20V_25C.lib \
                               $sram_dir/lib/${line_sram}_typ_1p20V_25C.lib]

# ----------------------------------------------------------------------------
# Routed database, timing views and sign-off parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_db $start_db
read_timing_views
read_constraints
set_routing_resources

dict for {corner name} [dict merge $eco_spef_corners [list typ $typical_spef]] {
    read_spef -corner $corner $spef_dir/$name.spef
}

set block   [ord::get_db_block]
set typical [sta::find_scene typ]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Sign-off's activity file is sourced as it stands. Where the timer lacks
# the per-pin command that the file calls, that command is defined over
# set_power_activity, with the density taken from per second to per ns.
if {$activity_file ne ""} {
    namespace eval ::so {}
    if {[info commands ::sta::set_power_pin_activity] eq ""} {
        proc ::sta::set_power_pin_activity {pin density duty} {
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        }
        proc ::sta::set_power_input_port_activity {port density duty} {
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    source $activity_file
} else {
    set_power_activity -global -activity 0.1
    set_power_activity -input -activity 0.1
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc worst_slacks {} {
    set slacks {}
    foreach scene {slow fast typ} {
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "no $side path at the $scene corner" }
            dict set slacks $scene $side $worst
        }
    }
    return $slacks
}

# Ends under a bar, one path each
proc ends_under {side scene bar} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $bar -group_path_count 1000000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $ends]
}

# Total power of each group at the typical corner, in W
proc power_groups {} {
    set values [sta::design_power $::typical]
    set groups {}
    foreach group {Total Sequential Combinational Clock Macro Pad} index {3 7 11 15 19 23} {
        dict set groups $group [lindex $values $index]
    }
    return $groups
}

proc limit_counts {} {
    return [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}

set slacks_before     [worst_slacks]
set power_before      [power_groups]
set limits_before     [limit_counts]
set hold_ends_before  [ends_under min fast $downsize_hold_bar]
set setup_ends_before [ends_under max slow $downsize_setup_margin]
report_to downsize_before {
    report_check_types -max_delay -min_delay -digits 4
    report_power -corner typ -digits 6
}

remove_fillers
global_route -start_incremental

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Liberty limits of the slow corner
# ----------------------------------------------------------------------------

# Each cell's tightest capacitance and slew limit, the library's defaults
# where a cell names none
set file [open [lindex [dict get $corner_libs slow] 0]]
set liberty [read $file]
close $file
regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $liberty -> default_cap
regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $liberty -> default_slew
set limits [dict create]
set cell ""
foreach line [split $liberty \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        dict set limits $cell [dict create]
    } elseif {$cell ne "" && [regexp {(max_capacitance|max_transition)\s*:\s*"?([0-9.eE+-]+)} $line -> kind value]} {
        if {[dict exists $limits $cell $kind]} { set value [expr {min($value, [dict get $limits $cell $kind])}] }
        dict set limits $cell $kind $value
    }
}
dict for {cell found} $limits {
    dict set limits $cell [list [expr {[dict exists $found max_capacitance] ? [dict get $found max_capacitance] : $default_cap}] \
                                [expr {[dict exists $found max_transition] ? [dict get $found max_transition] : $default_slew}]]
}
unset liberty

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Smaller drives of each standard cell that repairs may use, largest first
set drives  [dict create]
set smaller [dict create]
foreach name [dict keys $limits] {
    if {![regexp {^(.*)_([0-9]+)$} $name -> family drive]} continue
    if {[get_property [lindex [get_lib_cells */$name] 0] dont_use]} continue
    dict lappend drives $family [list $drive $name]
}
dict for {family sizes} $drives {
    set sizes [lsort -integer -index 0 -decreasing $sizes]
    for {set i 0} {$i < [llength $sizes]} {incr i} {
        dict set smaller [lindex $sizes $i 1] [lmap size [lrange $sizes $i+1 end] { lindex $size 1 }]
    }
}

proc pins_of {inst direction} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq $direction} { lappend pins $pin }
    }
    return $pins
}

# Clock tree cells, clock gates, registers, SRAMs and kept cells stay as
# they are. So do the drivers of SRAM pins, whose slew limits are tight and
# whose rerouted wires sign-off has read up to 20% over the flow's estimate.
set candidates {}
set skipped [dict create]
foreach inst [get_cells *] {
    set cell [get_property $inst liberty_cell]
    if {$cell eq ""} continue
    set master [get_property $inst ref_name]
    if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate]
        || [get_property $inst is_macro] || [get_property $inst is_memory]} continue
    if {![dict exists $smaller $master] || ![llength [dict get $smaller $master]]} continue
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        dict incr skipped "kept"
        continue
    }
    set reason ""
    foreach pin [get_pins -of_objects $inst] {
        if {[llength [get_property $pin clocks]]} { set reason "clock network" }
    }
    if {$reason eq ""} {
        foreach pin [pins_of $inst output] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                set load_inst [get_property $load instance]
                if {[get_property $load_inst is_macro] || [get_property $load_inst is_memory]} { set reason "drives an SRAM" }
            }
        }
    }
    if {$reason ne ""} {
        dict incr skipped $reason
        continue
    }
    lappend candidates [list $inst [lindex [sta::instance_power $inst $typical] 3]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "downsize: [llength $candidates] candidates, left as they are: $skipped"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A swap changes the power of the cell, of the drivers of its inputs and of
# the loads of its outputs. The timer passes the worst slew of a cell's
# inputs to its output, so a slower output also slows the loads' other
# paths, and a lighter input net speeds up every path through the other
# loads of that net. Setup is therefore watched at the outputs of the cell
# and of its loads, and hold at the drivers of its inputs and at the
# outputs of every load on its input nets.
proc net_pins {pin direction} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    set pins {}
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq $direction} { lappend pins $other }
    }
    return $pins
}

proc neighbourhood {inst} {
    set insts      [list $inst]
    set setup_pins [pins_of $inst output]
    set hold_pins  [pins_of $inst output]
    foreach pin [pins_of $inst input] {
        foreach driver [net_pins $pin output] {
            lappend hold_pins $driver
            lappend insts [get_property $driver instance]
        }
        foreach load [net_pins $pin input] {
            lappend hold_pins {*}[pins_of [get_property $load instance] output]
        }
    }
    foreach pin [pins_of $inst output] {
        foreach load [net_pins $pin input] {
            set load_inst [get_property $load instance]
            lappend insts $load_inst
            lappend setup_pins {*}[pins_of $load_inst output]
        }
    }
    return [list [lsort -unique $insts] [lsort -unique $setup_pins] [lsort -unique $hold_pins]]
}

# Each watched pin may lose slack only down to the bar, and none below
# what it had
proc slack_floors {pins property bar} {
    set floors {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne ""} { lappend floors $pin [expr {min($slack, $bar)}] }
    }
    return $floors
}

proc below_floor {floors property} {
    foreach {pin floor} $floors {
        if {[get_property $pin $property] < $floor - 1e-6} { return 1 }
    }
    return 0
}

# Slews merge on through further levels of logic, so the design's worst
# setup and hold slacks are watched too
proc worst_fell {side before bar} {
    return [expr {[sta::worst_slack -$side] < min($before, $bar) - 1e-6}]
}

proc local_power {insts} {
    set sum 0.0
    foreach inst $insts { set sum [expr {$sum + [lindex [sta::instance_power $inst $::typical] 3]}] }
    return $sum
}

proc worst_of {pins property} {
    set worst 1e30
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "" && $value < $worst} { set worst $value }
    }
    return $worst
}

# Output load and slew against the new cell's limits and those of its
# loads, and against the stage's own slew bound
proc within_limits {inst master outputs} {
    lassign [dict get $::limits $master] cap_limit slew_limit
    set cap_share  [expr {1.0 - $::downsize_cap_margin / 100.0}]
    set slew_share [expr {1.0 - $::downsize_slew_margin / 100.0}]
    foreach pin $outputs {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[get_property $net capacitance] > $cap_share * $cap_limit} { return 0 }
        set limit $slew_limit
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} continue
            set load_master [get_property [get_property $load instance] ref_name]
            if {[dict exists $::limits $load_master]} { set limit [expr {min($limit, [lindex [dict get $::limits $load_master] 1])}] }
            set slew [get_property $load slew_max]
            if {$slew > $slew_share * $limit || $slew > $::downsize_max_slew} { return 0 }
        }
        set slew [get_property $pin slew_max]
        if {$slew > $slew_share * $limit || $slew > $::downsize_max_slew} { return 0 }
    }
    # The nets into the cell are routed again too, so their drivers keep
    # the same share of their own capacitance limits
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net] {
            if {[get_property $driver direction] ne "output"} continue
            set driver_master [get_property [get_property $driver instance] ref_name]
            if {![dict exists $::limits $driver_master]} continue
            set driver_cap [lindex [dict get $::limits $driver_master] 0]
            if {[get_property $net capacitance] > $cap_share * $driver_cap} { return 0 }
        }
    }
    return 1
}

set resized [dict create]
set refused [dict create]
foreach candidate $candidates {
    set inst [lindex $candidate 0]
    set outputs [pins_of $inst output]
    if {[worst_of $outputs slack_max] < $downsize_setup_margin} {
        dict incr refused setup
        continue
    }
    lassign [neighbourhood $inst] insts setup_pins hold_pins
    set setup_floors [slack_floors $setup_pins slack_max $downsize_setup_margin]
    set hold_floors  [slack_floors $hold_pins slack_min $downsize_hold_bar]

    set worst_setup [sta::worst_slack -max]
    set worst_hold  [sta::worst_slack -min]

    set from  [get_property $inst ref_name]
    set kept  $from
    set power [local_power $insts]
    foreach master [dict get $smaller $from] {
        replace_cell $inst $master
        set failed ""
        if {[worst_of $outputs slack_max] < $downsize_setup_margin || [below_floor $setup_floors slack_max]
            || [worst_fell max $worst_setup $downsize_setup_margin]} {
            set failed setup
        } elseif {[below_floor $hold_floors slack_min] || [worst_fell min $worst_hold $downsize_hold_bar]} {
            set failed hold
        } elseif {![within_limits $inst $master $outputs]} {
            set failed limits
        } else {
            set after [local_power $insts]
            if {$power - $after < $downsize_least_gain} { set failed power }
        }
        if {$failed ne ""} {
            replace_cell $inst $kept
            dict incr refused $failed
            break
        }
        set kept  $master
        set power $after
    }
    if {$kept ne $from} { dict set resized [[sta::sta_to_db_inst $inst] getName] [list $from $kept] }
}
puts "downsize: [dict size $resized] cells resized, refused by $refused"

# ----------------------------------------------------------------------------
# Ends that fell under a bar
# ----------------------------------------------------------------------------

# Slews merge on past the watched pins, so an end may still fall under a
# bar that no single swap broke. The resized cells on its worst path, and
# those that drive or load the path's cells, take their old size again.
proc fallen_paths {side scene bar before} {
    set paths {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $bar -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint]] ni $before} { lappend paths $path }
    }
    return $paths
}

set reverted 0
for {set round 0} {$round < 5} {incr round} {
    set paths [concat [fallen_paths max slow $downsize_setup_margin $setup_ends_before] \
                      [fallen_paths min fast $downsize_hold_bar $hold_ends_before]]
    if {![llength $paths]} break
    set suspects {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_property $pin instance]
            lappend suspects $inst
            foreach input [pins_of $inst input] {
                foreach driver [net_pins $input output] { lappend suspects [get_property $driver instance] }
            }
            foreach output [pins_of $inst output] {
                foreach load [net_pins $output input] { lappend suspects [get_property $load instance] }
            }
        }
    }
    set count $reverted
    foreach inst [lsort -unique $suspects] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $resized $name]} continue
        replace_cell $inst [lindex [dict get $resized $name] 0]
        dict unset resized $name
        incr reverted
    }
    puts "downsize: [llength $paths] ends under a bar, [expr {$reverted - $count}] cells take their old size"
    if {$reverted == $count} break
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every other cell is locked, so that only the resized cells can move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Nets on a resized cell lose their wires, since its pins have moved
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "$name was added" }
    lassign [dict get $start_cells $name] location master orient
    if {[$inst getLocation] ne $location} { incr moved }
    if {[$inst getLocation] eq $location && [[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orient} continue
    if {![dict exists $resized $name]} { error "$name moved or changed but was not resized" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "cells were removed" }
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "downsize: $moved resized cells moved, [dict size $touched] nets rerouted"

global_route -end_incremental
set drc_report $report_dir/downsize_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# End state and bars
# ----------------------------------------------------------------------------

# Slack and power are read on sign-off's parasitics of the start layout, so
# the rerouted wires are judged by sign-off alone
set slacks_after     [worst_slacks]
set power_after      [power_groups]
set limits_after     [limit_counts]
set hold_ends_after  [ends_under min fast $downsize_hold_bar]
set setup_ends_after [ends_under max slow $downsize_setup_margin]
report_to downsize_after {
    report_check_types -max_delay -min_delay -digits 4
    report_power -corner typ -digits 6
}

if {![file exists $drc_report]} { error "the router wrote no violation report" }
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

set unrouted 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}

set new_hold_ends {}
foreach end $hold_ends_after {
    if {$end ni $hold_ends_before} { lappend new_hold_ends $end }
}
set new_setup_ends {}
foreach end $setup_ends_after {
    if {$end ni $setup_ends_before} { lappend new_setup_ends $end }
}
set broken {}
if {[llength $new_hold_ends]}  { lappend broken "[llength $new_hold_ends] new ends under the hold bar" }
if {[llength $new_setup_ends]} { lappend broken "[llength $new_setup_ends] new ends under the setup margin" }
foreach kind {slew capacitance} {
    if {[dict get $limits_after $kind] > [dict get $limits_before $kind]} { lappend broken "more $kind violations" }
}
if {$violations} { lappend broken "$violations router violations" }
if {$unrouted}   { lappend broken "$unrouted unrouted nets" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cells_file [open $report_dir/downsize_cells.tsv w]
puts $cells_file "# Generated by flow/power/downsize.tcl: instance, cell before, cell after"
set changes [dict create]
foreach name [lsort [dict keys $resized]] {
    lassign [dict get $resized $name] from to
    puts $cells_file "$name\t$from\t$to"
    dict incr changes "$from $to"
}
close $cells_file

set file [open $report_dir/downsize.rpt w]
puts $file "Downsizing of the routed database"
puts $file ""
puts $file [format "%-26s %s" "Start database" $start_db]
puts $file [format "%-26s %s, the rerouted wires' own are sign-off's to read" "Parasitics" $spef_dir]
puts $file [format "%-26s %s" "Activity" [expr {$activity_file ne "" ? $activity_file : "none, 0.1 per cycle everywhere"}]]
puts $file [format "%-26s %.3f ns at every corner" "Setup margin" $downsize_setup_margin]
puts $file [format "%-26s %.3f ns at every corner" "Hold bar" $downsize_hold_bar]
puts $file [format "%-26s %d %% of slew, %d %% of capacitance" "Liberty limits kept" $downsize_slew_margin $downsize_cap_margin]
puts $file [format "%-26s %.3f ns" "Resized cells' slew" $downsize_max_slew]
puts $file [format "%-26s %.1f nW" "Least gain per swap" [expr {$downsize_least_gain * 1e9}]]
puts $file ""
puts $file "Power at the typical corner, mW"
puts $file [format "%-16s %10s %10s %10s" Group Before After Recovered]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    set before [expr {[dict get $power_before $group] * 1e3}]
    set after  [expr {[dict get $power_after $group] * 1e3}]
    puts $file [format "%-16s %10.4f %10.4f %10.4f" $group $before $after [expr {$before - $after}]]
}
puts $file ""
puts $file "Worst slack, ns"
puts $file [format "%-8s %-8s %10s %10s %10s" Corner Check Before After Spent]
foreach scene {slow typ fast} {
    foreach side {max min} check {setup hold} {
        set before [dict get $slacks_before $scene $side]
        set after  [dict get $slacks_after $scene $side]
        puts $file [format "%-8s %-8s %10.4f %10.4f %10.4f" $scene $check $before $after [expr {$before - $after}]]
    }
}
puts $file ""
puts $file [format "%-40s %6d %6d" "Ends under the setup margin, slow" [llength $setup_ends_before] [llength $setup_ends_after]]
puts $file [format "%-40s %6d %6d" "Ends under the hold bar, fast" [llength $hold_ends_before] [llength $hold_ends_after]]
puts $file [format "%-40s %6d %6d" "Slew limit violations" [dict get $limits_before slew] [dict get $limits_after slew]]
puts $file [format "%-40s %6d %6d" "Capacitance limit violations" [dict get $limits_before capacitance] [dict get $limits_after capacitance]]
puts $file ""
puts $file "Cells resized"
puts $file [format "%-22s %-22s %6s" From To Count]
foreach change [lsort [dict keys $changes]] {
    puts $file [format "%-22s %-22s %6d" {*}$change [dict get $changes $change]]
}
puts $file [format "%-45s %6d" Total [dict size $resized]]
puts $file ""
puts $file [format "%-26s %d" "Candidates" [llength $candidates]]
dict for {reason count} $skipped { puts $file [format "%-26s %d" "Left, $reason" $count] }
dict for {reason count} $refused { puts $file [format "%-26s %d" "Refused, $reason" $count] }
puts $file [format "%-26s %d" "Taken back for the ends" $reverted]
puts $file [format "%-26s %d" "Resized cells moved" $moved]
puts $file [format "%-26s %d" "Nets rerouted" [dict size $touched]]
puts $file [format "%-26s %d" "Router violations" $violations]
puts $file [format "%-26s %d s" "Run time" [expr {[clock seconds] - $started}]]
puts $file ""
puts $file [expr {[llength $broken] ? "FAILED: [join $broken {, }]" : "All bars kept"}]
foreach end [lrange $new_hold_ends 0 19] { puts $file "new hold end: $end" }
foreach end [lrange $new_setup_ends 0 19] { puts $file "new setup end: $end" }
close $file

if {[llength $broken]} { error "downsize: [join $broken {, }]" }

save_stage downsize
