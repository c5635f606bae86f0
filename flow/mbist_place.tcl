# ============================================================================
# mbist_place.tcl
# Memory test collars, stages and sequencer placement rules
# ============================================================================
#
# Sourced by flow/place.tcl where the settings ask for it. Before global
# placement the registers that drive an SRAM's test pins are held in front
# of those pins, beyond the read-data flops, and the command and result
# stages are held at the points of the memory test plan: the centre stages
# at the core's middle and each SRAM group's halfway from there to its
# SRAMs' test pins. After global placement the sequencer's registers are held
# around the APB block while placement goes on.

proc mbist_srams {} {
    set names {}
    foreach pattern [list $::nb_pattern $::green_pattern $::ratio_pattern $::line_pattern] {
        set group {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend group [$inst getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    if {[llength $names] != 12} { error "memory test: [llength $names] SRAMs found, 12 expected" }
    lmap name $names { [ord::get_db_block] findInst $name }
}

proc mbist_test_pins {sram} {
    lmap iterm [$sram getITerms] {
        expr {[string match *_BIST_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal]
              && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }
}

proc mbist_pin_centre {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc mbist_hold_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Collar registers at the test pins
# ----------------------------------------------------------------------------

# Two staggered rows beyond the two of read-data flops
proc mbist_collars_to_pins {} {
    set halo [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
    set row  [ord::microns_to_dbu 3.78]
    set held {}
    foreach sram [mbist_srams] {
        set box [$sram getBBox]
        set index 0
        foreach pin [mbist_test_pins $sram] {
            set driver NULL
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL" || $driver in $held} continue
            lassign [$pin getAvgXY] ok px py
            set width  [[$driver getMaster] getWidth]
            set height [[$driver getMaster] getHeight]
            set step [expr {(2 + $index % 2) * $row}]
            set gaps [list [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right \
                           [expr {$py - [$box yMin]}] bottom [expr {[$box yMax] - $py}] top]
            switch -- [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
                left   { set x [expr {[$box xMin] - $halo - $width - $step}]; set y [expr {$py - $height / 2}] }
                right  { set x [expr {[$box xMax] + $halo + $step}];          set y [expr {$py - $height / 2}] }
                bottom { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $height - $step}] }
                top    { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo + $step}] }
            }
            mbist_hold_at $driver $x $y
            lappend held $driver
            incr index
        }
    }
    puts "memory test placement: [llength $held] collar registers held at their SRAM's test pins"
    return $held
}

# ----------------------------------------------------------------------------
# Command and result stages at the plan's points
# ----------------------------------------------------------------------------

# The centre stages in the middle of the core, and each group's stages
# halfway from there to the centre of its SRAMs' test pins
proc mbist_stages_to_points {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set srams [mbist_srams]
    set points [dict create centre [list $centre_x $centre_y]]
    foreach {group memories} $::mbist_groups {
        set pins {}
        foreach memory $memories { lappend pins {*}[mbist_test_pins [lindex $srams $memory]] }
        lassign [mbist_pin_centre $pins] px py
        dict set points $group [list [expr {($centre_x + $px) / 2}] [expr {($centre_y + $py) / 2}]]
    }
    set report [open $::report_dir/mbist_stage_points.rpt w]
    puts $report [format "%-8s %10s %10s" stage x_um y_um]
    dict for {group point} $points {
        puts $report [format "%-8s %10.1f %10.1f" $group {*}[lmap value $point { ord::dbu_to_microns $value }]]
    }
    close $report
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        if {![regexp {^u_mbist_([a-z]+)_(command|result)\.} [$inst getName] -> group]} continue
        if {![dict exists $points $group]} { error "memory test placement: no point for the stage of $group" }
        mbist_hold_at $inst {*}[dict get $points $group]
        lappend held $inst
    }
    if {![llength $held]} { error "memory test placement: no stage register found" }
    puts "memory test placement: [llength $held] stage registers held at the plan's points"
    return $held
}

# ----------------------------------------------------------------------------
# Sequencer by the APB block
# ----------------------------------------------------------------------------

# The sequencer's registers are held in a block around the APB block's
# centre while placement goes on, since their 160 wires to the centre stages
# otherwise pull them away from the registers they serve; returns them
proc mbist_sequencer_gather {} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_apb.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "memory test placement: no cell of the APB block" }
    set apb_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set apb_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set flops [lmap inst [$block getInsts] {
        expr {[string match u_mbist.* [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
    }]
    if {![llength $flops]} { error "memory test placement: no register of the sequencer" }
    set columns [expr {int(ceil(sqrt([llength $flops])))}]
    set pitch_x [ord::microns_to_dbu 14.0]
    set pitch_y [ord::microns_to_dbu 7.56]
    set index 0
    foreach inst $flops {
        set x [expr {$apb_x + ($index % $columns - $columns / 2) * $pitch_x}]
        set y [expr {$apb_y + ($index / $columns - $columns / 2) * $pitch_y}]
        mbist_hold_at $inst $x $y
        incr index
    }
    puts "memory test placement: [llength $flops] sequencer registers held around the APB block at\
        ([ord::dbu_to_microns $apb_x], [ord::dbu_to_microns $apb_y]) um"
    return $flops
}

proc mbist_release {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}
