# ============================================================================
# clock_groups.tcl
# Clock arrival of every sink by group, slew of every clock tree pin, and
# each SRAM's lead over its read-data flops, of the final layout, one mode
# and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Groups of another settings file, sourced over the variant's, so that a
# change to the groups can be tried before the settings carry it
if {[info exists ::env(CLOCK_GROUPS_FILE)] && $::env(CLOCK_GROUPS_FILE) ne ""} {
    source $::env(CLOCK_GROUPS_FILE)
}

proc fail {message} {
    puts stderr "clock groups: $message"
    exit 1
}

# One corner a session, since a second corner's views change the arrivals
# that a pin reports, and one mode, since its case analysis sets the clock
# gates and the scan paths
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

# The typical corner, besides the flow's two: sign-off holds the registers'
# clock pins to its slew bar there, and writes its parasitics with the
# others. The flow itself builds and repairs at slow and fast only, so the
# typical views stay out of corner_libs and eco_spef_corners.
set check_libs [dict merge $::corner_libs [dict create \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $sram_dir/lib/${band_sram}_typ_1p20V_25C.lib \
              $sram_dir/lib/${line_sram}_typ_1p20V_25C.lib]]]
set check_spefs [dict merge $eco_spef_corners [dict create typ typ_1p20V_25C]]

if {![dict exists $check_libs $corner] || ![dict exists $check_spefs $corner]} { fail "no corner $corner" }
set mode_sdcs [dict create func $func_sdc shift constraints/${design_name}_shift.sdc]
if {![dict exists $mode_sdcs $mode]} { fail "no mode $mode" }
set ::corner_libs [dict create $corner [dict get $check_libs $corner]]

if {[info exists ::env(CLOCK_REPORT_DIR)]} {
    set report_dir $::env(CLOCK_REPORT_DIR)
    file mkdir $report_dir
}

# The groups come from the variant's settings, in the order they are tried.
# A name may stand in several entries, whose selectors then add up to one
# group; the same entry twice is a slip.
if {![info exists clock_groups]} {
    fail "no clock_groups in the settings; the variant's settings.tcl lists the groups and their selectors"
}
set group_entries {}
foreach entry $clock_groups {
    if {[llength $entry] != 2} { fail "clock_groups entry {$entry} is not a name and a selector" }
    lassign $entry name selector
    if {![regexp {^[A-Za-z0-9_.-]+$} $name]} { fail "bad group name $name" }
    if {$selector ni {sram gate port register} && ![string match pattern:?* $selector]} {
        fail "group $name has an unknown selector $selector"
    }
    if {[list $name $selector] in $group_entries} { fail "clock_groups repeats the entry {$name $selector}" }
    lappend group_entries [list $name $selector]
}

set ::clock_tree_built 1
read_db $build_dir/final/$design_name.odb
read_timing_views
source $platform_dir/setRC.tcl
read_sdc [dict get $mode_sdcs $mode]
read_spef $::env(CLOCK_SPEF_DIR)/[dict get $check_spefs $corner].spef

# Nominal arrivals: the tree itself, without OCV
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set clocks {core_clk pclk}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

proc ref_name {cell} {
    get_property $cell ref_name
}

# A figure that the timer leaves empty or infinite is no figure
proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $property at [get_full_name $pin]"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "direction == input && is_clock"]

# Spare flops have their clock pins tied low, off the tree, and stay out of
# the groups; the spare check covers them. A spare that a change has put to
# use is a sink like any register.
set spare_prefix [expr {[info exists ::env(CLOCK_SPARE_PREFIX)] ? $::env(CLOCK_SPARE_PREFIX) : ""}]
set used_spares {}
if {[info exists ::env(CLOCK_USED_SPARES)] && $::env(CLOCK_USED_SPARES) ne ""} {
    set file [open $::env(CLOCK_USED_SPARES)]
    set used_spares [split [string trim [read $file]]]
    close $file
}
proc not_spare {pins} {
    if {$::spare_prefix eq ""} { return $pins }
    lmap pin $pins {
        set name [get_full_name $pin]
        if {[string match $::spare_prefix* $name] && [file dirname $name] ni $::used_spares} continue else { set pin }
    }
}

# A sink that no clock reaches drops out of the tables, so fail on it
foreach pin [concat [not_spare [all_registers -clock_pins]] $gate_pins] {
    set names [clock_names $pin]
    if {![llength $names]} { fail "no clock at [get_full_name $pin]" }
    if {![llength [lmap name $names { if {$name in $clocks} { set name } else continue }]]} {
        fail "neither [join $clocks { nor }] at [get_full_name $pin], only $names"
    }
}

# Sinks by clock, as {pin name} -> pin
set sinks [dict create]
foreach clock $clocks {
    dict set sinks $clock [dict create]
    foreach pin [not_spare [all_registers -clock $clock -clock_pins]] {
        dict set sinks $clock [get_full_name $pin] $pin
    }
    foreach pin $gate_pins {
        if {$clock in [clock_names $pin]} { dict set sinks $clock [get_full_name $pin] $pin }
    }
    if {![dict size [dict get $sinks $clock]]} { fail "no sink on $clock" }
}

# An SRAM's test clock pins have no timing arc in the Liberty, so the timer
# does not list them among the registers' clock pins. Those that the
# settings hang on the tree are sinks of the clock of the SRAM's other pins.
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set clock_pins [lmap pin [get_pins -of_objects $cell] {
        expr {[get_property $pin lib_pin_name] in $::sram_clock_pins ? $pin : [continue]}
    }]
    set found {}
    foreach pin $clock_pins {
        foreach clock $clocks {
            if {[dict exists $sinks $clock [get_full_name $pin]]} { lappend found $clock }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} { fail "SRAM [get_full_name $cell] has its clock pins on [llength $found] clocks" }
    foreach pin $clock_pins {
        if {[get_nets -quiet -of_objects $pin] eq ""} { fail "clock pin [get_full_name $pin] is not connected" }
        dict set sinks [lindex $found 0] [get_full_name $pin] $pin
    }
}

# Arrivals first, so that the timer has updated before any report is read
set arrivals [dict create]
dict for {clock pins} $sinks {
    dict for {name pin} $pins {
        dict set arrivals $clock $name [list [figure $pin arrival_min_rise] [figure $pin arrival_max_rise]]
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# The clock of a port's budget, from the clocks that its arrival (inputs) or
# required time (outputs) counts from. Reset ports arrive unclocked and the
# test mode ports are held constant, so neither has one.
proc budget_clocks {port report} {
    with_output_to_variable text [list $report $port]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) [\^v]\) } $line -> clock]} {
            if {$clock ni $found} { lappend found $clock }
        } elseif {[string trim $line] ne "" && ![regexp {^ r \S+ f \S+$} $line]} {
            fail "unparsed $report line at [get_full_name $port]: $line"
        }
    }
    return $found
}

# Cells that a data path ends at: registers, clock gates and SRAMs
set stops [dict create]
foreach cell [all_registers -cells] { dict set stops [get_full_name $cell] 1 }
foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] { dict set stops [get_full_name $cell] 1 }

# Forward from an input port through the combinational cells to the cells
# whose data it reaches, and back from an output port to the cells that
# drive it, as all_fanout -endpoints_only and all_fanin -startpoints_only
# find them. The walk follows the netlist rather than the timed arcs, so
# that a register on a scan port's path falls in the same group in both
# modes. Each net is taken once.
proc port_cone {port direction} {
    set reached [dict create]
    set seen [dict create]
    set nets [get_nets -of_objects $port]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set side [expr {$direction eq "fanout" ? "input" : "output"}]
        foreach pin [get_pins -of_objects $net -filter "direction == $side"] {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[dict exists $::stops $cell_name]} {
                dict set reached $cell_name 1
                continue
            }
            set next [expr {$direction eq "fanout" ? "output" : "input"}]
            foreach other [get_pins -of_objects $cell -filter "direction == $next"] {
                lappend nets {*}[get_nets -quiet -of_objects $other]
            }
        }
    }
    return [dict keys $reached]
}

# {clock} -> {register name} of the registers on a port path of that clock
set port_registers [dict create]
foreach clock $clocks { dict set port_registers $clock [dict create] }
set budget_ports 0
foreach {ports report direction} [list [all_inputs -no_clocks] report_arrival fanout \
                                       [all_outputs] report_required fanin] {
    foreach port $ports {
        set port_clocks [lmap clock [budget_clocks $port $report] { if {$clock in $clocks} { set clock } else continue }]
        if {![llength $port_clocks]} continue
        incr budget_ports
        foreach cell_name [port_cone $port $direction] {
            foreach clock $port_clocks {
                dict set port_registers $clock $cell_name 1
            }
        }
    }
}
if {!$budget_ports} { fail "no port has a clocked budget" }

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The first selector that a sink matches names its group, so a group named
# twice takes the sinks of either selector. The pattern and register
# selectors take registers only, so that SRAMs and clock gates fall to their
# own groups.
proc group_of {clock pin} {
    set cell      [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set ref       [ref_name $cell]
    set sram      [string match RM_IHPSG13_* $ref]
    set gate      [string match sg13g2_*lgcp* $ref]
    set register  [expr {!$sram && !$gate}]
    foreach entry $::clock_groups {
        lassign $entry name selector
        switch -glob -- $selector {
            sram      { set match $sram }
            gate      { set match $gate }
            port      { set match [expr {$register && [dict exists $::port_registers $clock $cell_name]}] }
            register  { set match $register }
            pattern:* { set match [expr {$register && [string match [string range $selector 8 end] $cell_name]}] }
        }
        if {$match} { return $name }
    }
    fail "no group in clock_groups takes [get_full_name $pin] on $clock"
}

set table [open $report_dir/clock_sinks_${mode}_$corner.tsv w]
puts $table [join {clock group pin early_ns late_ns} \t]
set counts [dict create]
foreach clock $clocks {
    foreach name [lsort -dictionary [dict keys [dict get $sinks $clock]]] {
        set pin   [dict get $sinks $clock $name]
        set group [group_of $clock $pin]
        lassign [dict get $arrivals $clock $name] early late
        dict incr counts "$clock $group"
        puts $table [join [list $clock $group $name [format %.4f $early] [format %.4f $late]] \t]
    }
}
close $table

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# From each clock port down through the buffers, inverters and clock gates
# to the sinks. Any other load on a clock net means that the walk does not
# know the tree, so it fails; cells without an output, such as antenna
# diodes, load the net but carry no clock.
proc tree_walk {clock} {
    set rows {}
    set reached 0
    set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set ref  [ref_name $cell]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            set lib_cell [get_lib_cells -of_objects $cell]
            set pin_name [get_property $pin lib_pin_name]
            # A clock gate is a sink of the first part and a branch of the tree
            if {[string match sg13g2_*lgcp* $ref] && $pin_name eq "CLK"} {
                if {![dict exists $::sinks $clock $name]} { fail "clock gate $name is no sink of $clock" }
                incr reached
                set role gate
                set outputs [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
            } elseif {[dict exists $::sinks $clock $name]} {
                lappend rows [list sink $ref $pin]
                incr reached
                continue
            } elseif {[get_property $lib_cell is_buffer] && $pin_name eq "A"} {
                set role buffer
            } elseif {[get_property $lib_cell is_inverter] && $pin_name eq "A"} {
                set role inverter
            } elseif {![llength $outputs]} {
                continue
            } else {
                fail "unexpected load $name ($ref) on the $clock tree"
            }
            if {[llength $outputs] != 1 || [get_property [lindex $outputs 0] lib_pin_name] ni {X Y GCLK}} {
                fail "no single clock output on [get_full_name $cell] ($ref) in the $clock tree"
            }
            lappend rows [list $role $ref $pin] [list $role $ref [lindex $outputs 0]]
            lappend nets {*}[get_nets -quiet -of_objects [lindex $outputs 0]]
        }
    }
    return [list $reached $rows]
}

# Every sink of the first part must be reached by the walk; a register of
# another clock on the way fails as an unexpected load
set table [open $report_dir/clock_slews_${mode}_$corner.tsv w]
puts $table [join {clock role cell pin slew_ns} \t]
foreach clock $clocks {
    lassign [tree_walk $clock] reached rows
    set expected [dict size [dict get $sinks $clock]]
    if {$reached != $expected} {
        fail "$clock tree walk reaches $reached sinks, the timer finds $expected"
    }
    set rows [lmap row $rows { list {*}$row [get_full_name [lindex $row 2]] }]
    foreach row [lsort -dictionary -index 3 $rows] {
        lassign $row role ref pin name
        set slew [expr {max([figure $pin slew_max_rise], [figure $pin slew_max_fall])}]
        puts $table [join [list $clock $role $ref $name [format %.4f $slew]] \t]
    }
}
close $table

# ----------------------------------------------------------------------------
# SRAM lead over the read-data flops
# ----------------------------------------------------------------------------

# Sink clock pins of each instance by its name in the database, as
# {clock pin name} pairs, and the timer's name of the instance
set clock_pins_of [dict create]
set timer_name_of [dict create]
dict for {clock pins} $sinks {
    dict for {name pin} $pins {
        set cell [get_cells -of_objects $pin]
        set db_name [[sta::sta_to_db_inst $cell] getName]
        dict lappend clock_pins_of $db_name [list $clock $name]
        dict set timer_name_of $db_name [get_full_name $cell]
    }
}

# The read-data flops behind an SRAM output's net: a load on the D pin of a
# cell with a clock pin is one, and a buffer or an inverter is followed
# through its output. Other loads end the walk. Each net is taken once.
proc read_flops {net} {
    set flops [dict create]
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set net_name [$net getName]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set data [$inst findITerm D]
            if {[$inst findITerm CLK] ne "NULL" && $data ne "NULL" && [$data getNet] ne "NULL"
                    && [[$data getNet] getName] eq $net_name} {
                dict set flops [$inst getName] 1
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach pin_name {X Y} {
                    set output [$inst findITerm $pin_name]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return [dict keys $flops]
}

# The latest late arrival of an instance's clock pins on a clock, or the
# earliest early arrival
proc clock_arrival {inst_name clock bound} {
    set values {}
    foreach entry [dict get $::clock_pins_of $inst_name] {
        lassign $entry pin_clock name
        if {$pin_clock ne $clock} continue
        lassign [dict get $::arrivals $clock $name] early late
        lappend values [expr {$bound eq "late" ? $late : $early}]
    }
    if {![llength $values]} { fail "[dict get $::timer_name_of $inst_name] has no clock pin on $clock" }
    return [expr {$bound eq "late" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Each SRAM's lead: its read-data flops' earliest early arrival less its
# clock pins' latest late arrival
set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { dict set srams [$inst getName] $inst }
}
if {![dict size $srams]} { fail "no SRAM in the layout" }

set table [open $report_dir/clock_leads_${mode}_$corner.tsv w]
puts $table [join {clock sram master sram_late_ns flops flop_early_ns lead_ns} \t]
set leads {}
foreach db_name [lsort -dictionary [dict keys $srams]] {
    set inst [dict get $srams $db_name]
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins_of $db_name]} { fail "SRAM $db_name ($master) has no clock pin among the sinks" }
    set name [dict get $timer_name_of $db_name]
    set sram_clocks [lsort -unique [lmap entry [dict get $clock_pins_of $db_name] { lindex $entry 0 }]]
    if {[llength $sram_clocks] != 1} { fail "SRAM $name ($master) has clock pins on [join $sram_clocks { and }]" }
    set clock [lindex $sram_clocks 0]
    set flops {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend flops {*}[read_flops [$output getNet]]
    }
    set flops [lsort -unique $flops]
    if {![llength $flops]} { fail "SRAM $name ($master) has no read-data flop" }
    foreach flop $flops {
        if {![dict exists $clock_pins_of $flop]} { fail "read-data flop $flop of SRAM $name has no clock pin among the sinks" }
    }
    set sram_late [clock_arrival $db_name $clock late]
    set flop_early [tcl::mathfunc::min {*}[lmap flop $flops { clock_arrival $flop $clock early }]]
    set lead [expr {$flop_early - $sram_late}]
    lappend leads $lead
    puts $table [join [list $clock $name $master [format %.4f $sram_late] [llength $flops] \
        [format %.4f $flop_early] [format %.4f $lead]] \t]
}
close $table

set summary [lmap {key count} $counts { format "%s %d" $key $count }]
puts "clock groups $mode $corner: $budget_ports ports with a budget; sinks [join $summary {, }];\
 [dict size $srams] SRAMs, least lead [format %.3f [tcl::mathfunc::min {*}$leads]] ns"
