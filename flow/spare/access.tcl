# ============================================================================
# access.tcl
# Spare stage fails on any shut-in spare output
# ============================================================================
#
# Runs the project's access test (eco/blank/spare_access.tcl) unchanged on
# the stage's database and stops on a shut verdict, a missing verdict or an
# unparsed line.

set start_db [expr {[info exists ::env(SPARE_ACCESS_DB)] ? $::env(SPARE_ACCESS_DB) : ""}]
set out_file [expr {[info exists ::env(SPARE_ACCESS)] ? $::env(SPARE_ACCESS) : ""}]
if {$start_db eq "" || $out_file eq ""} { error "SPARE_ACCESS_DB and SPARE_ACCESS must be set" }

set ::env(BLANK_START_DB) $start_db
set ::env(BLANK_ACCESS)   $out_file
source [file join [file dirname [info script]] .. .. eco blank spare_access.tcl]

# ----------------------------------------------------------------------------
# Verdicts read back
# ----------------------------------------------------------------------------

set file [open $out_file]
set rows [split [string trimright [read $file] \n] \n]
close $file

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} { incr spares }
    }
}

set open {}
set shut {}
foreach row $rows {
    if {[string index $row 0] eq "#"} continue
    set fields [split $row \t]
    if {[llength $fields] != 4 || [lindex $fields 2] ni {open shut}} { error "unparsed access line: $row" }
    if {[lindex $fields 2] eq "shut"} {
        lappend shut "[lindex $fields 0]/[lindex $fields 1]"
    } else {
        lappend open "[lindex $fields 0]/[lindex $fields 1]"
    }
}
if {[llength $open] + [llength $shut] != $spares || $spares == 0} {
    error "access test gave [expr {[llength $open] + [llength $shut]}] verdicts for $spares spare outputs"
}
if {[llength $shut]} {
    error "[llength $shut] of $spares spare outputs shut in, such as [lrange $shut 0 4]"
}
puts "access: all $spares spare outputs open"
