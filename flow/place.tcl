# ============================================================================
# place.tcl
# Global placement, scan stitching and placement repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Pins go where the first placement wants them, inside their edge ranges,
# unless the floorplan fixed them from a table
if {$pin_table eq ""} {
    global_placement -skip_io -density $place_density
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# A derivative may hold the read-data flops at their SRAM's pins
if {$capture_at_pins} {
    source [file join [file dirname [info script]] capture_place.tcl]
    set capture_held [capture_flops_to_pins]
}

# A layout with spares may hold pockets of fill free for them
if {$spare_pocket_pitch > 0} {
    source [file join [file dirname [info script]] spare_pockets.tcl]
    spare_pockets $spare_pocket_pitch $spare_pocket_width $spare_pocket_clearance $spare_pocket_points \
        $spare_pocket_edge_spacing $spare_pocket_edge_clearance
}

# A layout with the memory test holds its collar registers at the test
# pins and its stages at the plan's points
if {$mbist_place} {
    source [file join [file dirname [info script]] mbist_place.tcl]
    set mbist_held [concat [mbist_collars_to_pins] [mbist_stages_to_points]]
}

global_placement -timing_driven -routability_driven -density $place_density

if {$mbist_place} {
    lappend mbist_held {*}[mbist_sequencer_gather]
    global_placement -incremental -timing_driven -routability_driven -density $place_density
}

# A derivative may gather a unit to one side of a passage between SRAMs,
# and placement then goes on from there
if {$unit_fence_pattern ne ""} {
    source [file join [file dirname [info script]] unit_fence.tcl]
    set gathered [unit_gather $unit_fence_pattern west]
    if {$unit_fence_east_pattern ne ""} {
        incr gathered [unit_gather $unit_fence_east_pattern east]
    }
    if {$unit_fence_gap_density > 0} {
        unit_fence_gap_cap $unit_fence_gap_density
    }
    if {$gathered} {
        global_placement -incremental -timing_driven -routability_driven -density $place_density
    }
}

if {$capture_at_pins} {
    capture_flops_release $capture_held
}
if {$mbist_place} {
    mbist_release $mbist_held
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {net} {
    if {[dict exists $::clock_of $net]} { return [dict get $::clock_of $net] }
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set upstream [$inst findITerm $input]
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set port [clock_port [$upstream getNet]]
                break
            }
        }
    }
    dict set ::clock_of $net $port
    return $port
}

# Bands of rows, alternately west to east and back, from south to north
proc serpentine {flops} {
    set band 15.12
    set keyed {}
    foreach flop $flops {
        set x [[$flop getBBox] xMin]
        set y [[$flop getBBox] yMin]
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc output_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    $iterm getNet
}

# Flops by clock
set clock_of {}
set core_flops {}
set apb_flops  {}
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $clock {
        core_clk { lappend core_flops $inst }
        pclk     { lappend apb_flops  $inst }
        default  { error "[$inst getName] is clocked from '$clock'" }
    }
}

# Stripes of equal count from west to east. Each chain runs south along the
# west half of its stripe and back north along the east half, so that both
# of its ends lie near the north edge.
set by_x [lsort -integer -index 0 [lmap flop $core_flops { list [[$flop getBBox] xMin] $flop }]]
set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chain_count))}]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set stripe [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 1 }]
    set half [expr {[llength $stripe] / 2}]
    set down [lreverse [serpentine [lrange $stripe 0 [expr {$half - 1}]]]]
    set up   [serpentine [lrange $stripe $half end]]
    dict set chains $chain [concat $down $up]
}
dict set chains $apb_chain [serpentine $apb_flops]

# Stitch. A chain must not end on the first stage of a synchronizer, whose
# only load has to be its second stage.
set report [open $report_dir/scan_chains.rpt w]
dict for {chain flops} $chains {
    for {set moved 0} {$moved < [llength $flops]} {incr moved} {
        if {![string match $sync_first_stage [[lindex $flops end] getName]]} break
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net [$flop findITerm Q]]
    }

    $scan_out disconnect
    $scan_out connect $previous
    puts $report [format "chain %2d  %-8s %6d flops  first %s  last %s" $chain \
        [expr {$chain == $apb_chain ? "pclk" : "core_clk"}] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# The buffers that tied the scan outputs low now drive nothing
set before [llength [$block getInsts]]
eliminate_dead_logic
puts "scan stitching removed [expr {$before - [llength [$block getInsts]]}] cells"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every port. buffer_ports leaves out the inputs under case
# analysis, so scan_en and scan_mode get theirs by hand, and repair_design
# builds their trees only with -case_ports.
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design -case_ports {*}$design_repair_args
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

save_stage place
