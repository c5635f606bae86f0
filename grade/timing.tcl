# ============================================================================
# timing.tcl
# Final layout timed by path class, one corner
# ============================================================================

# A session reads one corner, as sign-off does: the layout that sign-off
# wrote, its parasitics and the functional constraints of the study
set corner  $::env(STUDY_CORNER)
set reports $::env(STUDY_REPORTS)
file mkdir $reports

foreach lib $::env(STUDY_LIBS) {
    read_liberty $lib
}
read_db $::env(STUDY_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(STUDY_SPEF)] 1]
read_spef $::env(STUDY_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)

set period [get_property [get_clocks core_clk] period]

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] classes.tcl]

proc summary {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : [worst_slack -$side]}]
    list $worst $total [llength $paths]
}

set out [open $reports/summary_$corner.rpt w]
puts $out "core_clk period $period ns, corner $corner"
foreach side {max min} {
    lassign [summary $side] worst total failing
    puts $out [format "%-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
                   [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
}
close $out

foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set classes [endpoints_by_class $side $reports/endpoints_${check}_$corner.tsv]
    write_classes $classes $side $reports/classes_${check}_$corner.rpt
}

# ----------------------------------------------------------------------------
# Room for clock skew beside the failing paths
# ----------------------------------------------------------------------------

proc worst_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.3f [get_property [lindex $paths 0] slack]
}

proc cells_of {names} {
    set cells {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
    }
    lsort -unique $cells
}

# Setup misses of the slow corner by class, with their endpoints' and
# startpoints' instances
proc failing_by_class {file} {
    set stream [open $file]
    gets $stream
    set failing {}
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] class slack endpoint startpoint
        if {$slack >= 0} { continue }
        dict lappend failing $class [list $endpoint $startpoint $slack]
    }
    close $stream
    return $failing
}

set role     [expr {[string match slow* $corner] ? "slow" : "fast"}]
set failing  [failing_by_class [lindex [glob $reports/endpoints_setup_slow*.tsv] 0]]
set srams    [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

# A later clock at the failing endpoints takes setup slack from the paths
# that leave them and hold slack from the paths that reach them. An earlier
# clock at the startpoints takes setup slack from the paths into them and
# hold slack from the paths that leave them.
set out [open $reports/skew_$corner.rpt w]
if {$role eq "slow"} {
    puts $out [format "%-44s %8s %10s %10s" class failing "beyond end" "into start"]
} else {
    puts $out [format "%-44s %8s %10s %10s" class failing "hold end" "hold start"]
}
dict for {class rows} $failing {
    set end_cells   [cells_of [lmap row $rows { lindex $row 0 }]]
    set start_cells [cells_of [lmap row $rows { lindex $row 1 }]]
    set end_pins    [get_pins -quiet [lmap row $rows { lindex $row 0 }]]
    if {$role eq "slow"} {
        set first  [worst_of -path_delay max -from [get_cells $end_cells]]
        set second [worst_of -path_delay max -to [get_cells $start_cells]]
    } else {
        set first  [expr {[llength $end_pins] ? [worst_of -path_delay min -to $end_pins] : "-"}]
        set second [worst_of -path_delay min -from [get_cells $start_cells]]
    }
    puts $out [format "%-44s %8d %10s %10s" $class [llength $rows] $first $second]
}
close $out

# The worst path of each failing class in full
if {$role eq "slow"} {
    set out [open $reports/failing_paths_$corner.rpt w]
    close $out
    dict for {class rows} $failing {
        set worst [lindex [lsort -real -index 2 $rows] 0 0]
        set out [open $reports/failing_paths_$corner.rpt a]
        puts $out "\n==== $class"
        close $out
        report_checks -path_delay max -to [get_pins $worst] -fields {slew capacitance fanout} \
            -digits 3 >> $reports/failing_paths_$corner.rpt
    }
}

# ----------------------------------------------------------------------------
# SRAM reads
# ----------------------------------------------------------------------------

# Parts of one read, from its report: the clock arrivals at the SRAM and at
# the capture flop, the SRAM's output arc, and the check's terms
proc read_parts {from to file} {
    report_checks -path_delay max -through [get_pins $from] -to [get_pins $to] \
        -format full_clock_expanded -digits 4 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream

    set parts [dict create]
    set side launch
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set parts slack $slack
            continue
        }
        if {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            dict set parts arrival $time
            set side capture
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time description]} {
            continue
        }
        if {$side eq "launch"} {
            if {[string first "/A_CLK " $description] >= 0 || [string first "/B_CLK " $description] >= 0} {
                dict set parts launch $time
            } elseif {[string first "$from " $description] >= 0} {
                dict set parts output $time
            }
            continue
        }
        switch -- $description {
            "clock uncertainty"             { dict set parts uncertainty $delay }
            "clock reconvergence pessimism" { dict set parts crpr $delay }
            "library setup time"            { dict set parts setup $delay }
            default {
                if {![dict exists $parts uncertainty]} { dict set parts capture $time }
            }
        }
    }
    set launch [dict get $parts launch]
    dict create \
        "clock latency at the SRAM"         $launch \
        "SRAM clock to output"              [expr {[dict get $parts output] - $launch}] \
        "wire and buffers to the flop"      [expr {[dict get $parts arrival] - [dict get $parts output]}] \
        "clock latency at the capture flop" [expr {[dict get $parts capture] - $::period}] \
        "clock reconvergence credit"        [dict get $parts crpr] \
        "setup time"                        [expr {-[dict get $parts setup]}] \
        "setup uncertainty"                 [expr {-[dict get $parts uncertainty]}] \
        "slack"                             [dict get $parts slack]
}

# Each SRAM's read and the room on either side of it: at the slow corner
# the read's parts, the setup slack beyond its capture flops and at its
# own inputs, at the fast corner the hold slack of the read and at its
# inputs
set out [open $reports/srams_$corner.rpt w]
if {$role eq "slow"} {
    puts $out [format "%-40s %7s %7s %7s %7s %7s %7s %7s" SRAM read latency output wire capture beyond inputs]
} else {
    puts $out [format "%-40s %7s %7s" SRAM "read" inputs]
}
foreach sram [lsort [lmap cell $srams { get_full_name $cell }]] {
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
    if {$role eq "fast"} {
        puts $out [format "%-40s %7s %7s" $sram [worst_of -path_delay min -from [get_cells $sram]] \
                       [worst_of -path_delay min -to $inputs]]
        continue
    }
    # A report invalidates the paths found before it, so names and slack are
    # taken first
    set reads [find_timing_paths -path_delay max -from [get_cells $sram] -group_path_count 1000 \
                   -endpoint_path_count 1]
    set captures [get_cells -of_objects [lmap path $reads { get_property $path endpoint }]]
    set slack [get_property [lindex $reads 0] slack]
    set from  [get_full_name [get_property [lindex $reads 0] startpoint]]
    set to    [get_full_name [get_property [lindex $reads 0] endpoint]]
    set beyond [worst_of -path_delay max -from $captures]
    set into   [worst_of -path_delay max -to $inputs]
    set parts [read_parts $from $to $reports/read.tmp]
    puts $out [format "%-40s %7.3f %7.3f %7.3f %7.3f %7.3f %7s %7s" $sram $slack \
                   [dict get $parts "clock latency at the SRAM"] [dict get $parts "SRAM clock to output"] \
                   [dict get $parts "wire and buffers to the flop"] [dict get $parts "clock latency at the capture flop"] \
                   $beyond $into]
}
close $out
file delete -force $reports/read.tmp

# The worst read in full, with and without the derates
if {$role eq "slow"} {
    set worst_read [lindex [find_timing_paths -path_delay max -from $srams -group_path_count 1] 0]
    set read_from [get_full_name [get_property $worst_read startpoint]]
    set read_to   [get_full_name [get_property $worst_read endpoint]]
    set with_derates [read_parts $read_from $read_to $reports/worst_read_$corner.rpt]

    set_timing_derate -early -cell_delay 1.0
    set_timing_derate -early -net_delay 1.0
    set_timing_derate -late -cell_delay 1.0
    set_timing_derate -late -net_delay 1.0
    set without [read_parts $read_from $read_to $reports/worst_read_plain_$corner.rpt]

    set out [open $reports/worst_read_$corner.rpt a]
    puts $out [format "\n%-36s %10s %10s %10s" part "derated" "no derate" "derate"]
    dict for {part value} $with_derates {
        set plain [dict get $without $part]
        puts $out [format "%-36s %10.3f %10.3f %10.3f" $part $value $plain [expr {$value - $plain}]]
    }
    close $out
}
