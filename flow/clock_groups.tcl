# ============================================================================
# clock_groups.tcl
# Clock arrival of every sink by group, and slew of every clock tree pin, of
# the final layout, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

proc fail {message} {
    puts stderr "clock groups: $message"
    exit 1
}

# One corner a session, since a second corner's views change the arrivals
# that a pin reports, and one mode, since its case analysis sets the clock
# gates and the scan paths
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
if {![dict exists $::corner_libs $corner]} { fail "no corner $corner" }
set mode_sdcs [dict create func $func_sdc shift constraints/${design_name}_shift.sdc]
if {![dict exists $mode_sdcs $mode]} { fail "no mode $mode" }
set ::corner_libs [dict create $corner [dict get $::corner_libs $corner]]

if {[info exists ::env(CLOCK_REPORT_DIR)]} {
    set report_dir $::env(CLOCK_REPORT_DIR)
    file mkdir $report_dir
}

# The groups come from the variant's settings, in the order they are tried
if {![info exists clock_groups]} {
    fail "no clock_groups in the settings; the variant's settings.tcl lists the groups and their selectors"
}
set group_names {}
foreach entry $clock_groups {
    if {[llength $entry] != 2} { fail "clock_groups entry {$entry} is not a name and a selector" }
    lassign $entry name selector
    if {$name in $group_names || ![regexp {^[A-Za-z0-9_.-]+$} $name]} { fail "bad or repeated group name $name" }
    if {$selector ni {sram gate port register} && ![string match pattern:?* $selector]} {
        fail "group $name has an unknown selector $selector"
    }
    lappend group_names $name
}

set ::clock_tree_built 1
read_db $build_dir/final/$design_name.odb
read_timing_views
source $platform_dir/setRC.tcl
read_sdc [dict get $mode_sdcs $mode]
read_spef $::env(CLOCK_SPEF_DIR)/[dict get $eco_spef_corners $corner].spef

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

# A sink that no clock reaches drops out of the tables, so fail on it
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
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
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks $clock [get_full_name $pin] $pin
    }
    foreach pin $gate_pins {
        if {$clock in [clock_names $pin]} { dict set sinks $clock [get_full_name $pin] $pin }
    }
    if {![dict size [dict get $sinks $clock]]} { fail "no sink on $clock" }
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

# The first selector that a sink matches names its group. The pattern and
# register selectors take registers only, so that SRAMs and clock gates
# fall to their own groups.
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

set summary [lmap {key count} $counts { format "%s %d" $key $count }]
puts "clock groups $mode $corner: $budget_ports ports with a budget; sinks [join $summary {, }]"
