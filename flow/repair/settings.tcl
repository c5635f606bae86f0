# ============================================================================
# settings.tcl
# Layout settings of release 1.6.1, over those of 1.6
# ============================================================================

source [file join [file dirname [info script]] .. mbist settings.tcl]

# ----------------------------------------------------------------------------
# Spare pockets
# ----------------------------------------------------------------------------

# With 1.6's 160 um grid alone, the first layout of the repaired RTL left
# 178 registers beyond the spare plan's 200 um bar: the smoother's in the
# 77 um channel between the line store and G1, up to 572.1 um, and two in
# the north-east gap's top band. Release 1.6 met the bar there on runs of
# fill that its placement happened to leave. Named pockets in the channel
# and the gap brought that to two registers, G2 collar registers at its pin
# edge (205.7 um), where the grid's rows are full. These are the places
# that revision 1.7's trials found in the same floorplan, so its pockets
# are taken whole.

# Pockets along every SRAM edge at the grid's pitch wherever no pocket lies
# within 60 um, 60 um from the SRAM so that the pin edge's collar and
# read-data registers keep their room
set spare_pocket_edge_spacing   60
set spare_pocket_edge_clearance 60

# Named pockets where neither the grid nor the edges reach: the mouth of
# the passage between G2 and the east pair, three along the channel between
# the line store and G1, which is too narrow for the grid's clearance and
# faced by no pin, so they keep 12 um from either SRAM, the west end of the
# gap between the line store's pins and the west pair, and four in the
# north-east gap's top band
set spare_pocket_points {
    {2200 1636}
    {720 40 12} {720 215 12} {720 415 12} {60 428 11.9}
    {2420 1985} {2580 1985} {2740 1985} {2900 1985}
}

# The pockets stay free through the ECO's repairs, which would otherwise
# fill some of them with buffers and resized cells
set eco_keep_pockets   1

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

# The fill goes in before the repair on the routed wires, so that the
# repair's moves are not undone by fill from the pockets' cells, as
# revision 1.7's trials found in 1.6's flow
set routed_fill_first  1

# The ECO also repairs slew and capacitance on sign-off's parasitics of the
# routed layout, keeping 10% in hand for the wires that it routes again.
# The third layout of the repaired RTL met timing and failed sign-off's
# electrical check on seven pins at the slow corner, the worst the 405 um
# net from u_nb_band.g_sram[0].u_collar._275_ to its collar register
# (3.104 ns against 2.507 ns), and on G3's A_DIN[36] at the typical and
# fast corners (0.536 ns against 0.476 ns).
set eco_design_args    {-slew_margin 10 -cap_margin 10}
