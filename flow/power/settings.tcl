# ============================================================================
# settings.tcl
# Layout settings of revision 1.7, over those of 1.6
# ============================================================================

source [file join [file dirname [info script]] .. mbist settings.tcl]

# ----------------------------------------------------------------------------
# Placement and routing repair
# ----------------------------------------------------------------------------

# Revision 1.6's 30% under Liberty's slew and capacitance limits stays on
# every net. Kept on the nets at the SRAMs' pin edges alone (trial t2), it
# saved no repair buffer and no power, and sign-off's electrical check
# failed on the sequencer's u_mbist.hold_q (310.8 fF against 300 fF) and on
# NB0's A_DIN[48], whose route the router had led round the west pair
# (0.619 ns against 0.595 ns).

# ----------------------------------------------------------------------------
# Spare pockets
# ----------------------------------------------------------------------------

# The grid's 40 um clearance and 160 um pitch leave the SRAMs' edges up to
# about 140 um from a pocket, and trials t3, t4, t10 and t11 left registers
# beyond the spare plan's 200 um bar at G0's and G2's pin edge and beside
# G3's and G1's back edges (200.4 to 281.2 um). Pockets stand along every
# SRAM edge at the grid's pitch wherever no pocket lies within 60 um. They
# keep 60 um from the SRAM: at 40 um (trial t12) they crowded the pin
# edge's registers, and a G2 collar register ended 66 um from its SRAM,
# over the memory test's 60 um bar.
set spare_pocket_edge_spacing   60
set spare_pocket_edge_clearance 60

# Named pockets where neither the grid nor the edges reach: one in the
# mouth of the passage between G2 and the east pair; three along the 77 um
# channel between the line store and G1, too narrow for the grid's
# clearance and faced by no pin, so they keep 12 um from either SRAM; one
# at the west end of the 39 um gap between the line store's pins and the
# west pair, in the collar registers' rows, which legalization moves aside;
# and four in the north-east gap's top band, 168 um above the grid's top
# row. Trials t2 and t5 to t9 left registers there at 202.8 to 257.2 um.
set spare_pocket_points {
    {2200 1636}
    {720 40 12} {720 215 12} {720 415 12} {60 428 11.9}
    {2420 1985} {2580 1985} {2740 1985} {2900 1985}
}

# The pockets stay free through the ECO's hold repair. Taken out with the
# other fillers there, 29 of trial t3's 89 pockets took 61 cells when 870
# clock leaves were resized, and the spare plan left 113 registers beyond
# its 200 um bar.
set eco_keep_pockets   1

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

# The fill goes in before the repair on the routed wires, which filled from
# the pockets' cells alone and undid every round in 1.6 and in trials t2 and
# t3. Trial t3's G3 A_BIST_REN, which that repair had found near its limit,
# then read 0.611 ns against 0.595 ns at sign-off.
set routed_fill_first  1

# The ECO also repairs slew and capacitance on sign-off's parasitics of the
# routed layout, keeping 10% in hand for the wires that it routes again.
# Trial t12 passed every repair of the flow and then failed sign-off's
# electrical check at G3's capture gate enable (2.671 ns against 2.507 ns).
set eco_design_args    {-slew_margin 10 -cap_margin 10}
