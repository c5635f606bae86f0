# ============================================================================
# connect.tcl
# Patch connections on release 1.4's routed database
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set start_db [expr {[info exists ::env(BLANK_START_DB)] ? $::env(BLANK_START_DB) : ""}]
set mapped   [expr {[info exists ::env(BLANK_MAPPED)] ? $::env(BLANK_MAPPED) : ""}]
if {$start_db eq "" || $mapped eq ""} { error "BLANK_START_DB and BLANK_MAPPED must be set" }

read_db $start_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Names in the mapped patch are the netlist's; the database escapes brackets
proc find_object {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} { set found [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $found
}

# Tie nets are do-not-touch, and stay so once a pin has left them
set changed [dict create]
set kept [dict create]
proc move_pin {iterm net_name} {
    global changed kept
    set block [ord::get_db_block]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        if {[$old isDoNotTouch]} {
            dict set kept [$old getName] 1
            $old setDoNotTouch 0
        }
        $iterm disconnect
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        if {![string match blank_* $net_name]} { error "net $net_name is not in the layout" }
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    dict set changed [$net getName] 1
}

# ----------------------------------------------------------------------------
# Spares onto the patch's nets, then the rewired pins
# ----------------------------------------------------------------------------

set file [open $mapped]
set lines [split [read $file] \n]
close $file

set used {}
set rewired 0
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name spare master
            set inst [find_object Inst $spare]
            if {$inst eq "NULL"} { error "spare $spare is not in the layout" }
            if {[[$inst getMaster] getName] ne $master} { error "$spare is no $master" }
            $inst setDoNotTouch 0
            foreach pin [lrange $fields 4 end] {
                lassign [split $pin =] pin_name net_name
                set iterm [$inst findITerm $pin_name]
                if {$iterm eq "NULL"} { error "$spare has no pin $pin_name" }
                move_pin $iterm $net_name
            }
            lappend used $inst
        }
        rewire {
            lassign $fields - inst_name pin_name net_name
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL"} { error "$inst_name is not in the layout" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
            move_pin $iterm $net_name
            incr rewired
        }
        default { error "unparsed mapped line: $line" }
    }
}

# A tie net is changed when it loses a load, and a net is kept only with pins
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net isSpecial]} { error "the patch touches the special net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name [dict keys $kept] { [$block findNet $name] setDoNotTouch 1 }
foreach inst $used { $inst setDoNotTouch 1 }

# No cell may be added, removed, moved, turned or changed
set moved {}
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved $name
        continue
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $start} { lappend moved $name }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "[llength $moved] cells moved, changed or removed ([lrange $moved 0 4]), [llength [$block getInsts]] cells for [dict size $start_cells]"
}

# ----------------------------------------------------------------------------
# Patched layout without the changed nets' wires
# ----------------------------------------------------------------------------

write_db  $build_dir/connect.odb
write_def $build_dir/connect.def

set file [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    puts $file "$name\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
}
close $file
puts "connect: [llength $used] spares used, $rewired pins rewired, [dict size $changed] nets changed"
