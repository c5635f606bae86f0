# ============================================================================
# settings.tcl
# Layout settings of revision 1.6, over those of the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] .. grade_125 settings.tcl]

# ----------------------------------------------------------------------------
# Clock plan
# ----------------------------------------------------------------------------

# Each SRAM's test clock pins share its functional clock pins' net
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# The routed layout's clock leaves are resized towards the register window
# (flow/clock_balance.tcl), the lanes' first stage towards its own window of
# the grade's clock targets. A leaf is never made a sg13g2_buf_1: in trial
# t5 the leaves of lanes 20 and 21 that took one left up to 48 sink pins
# over the 150 ps slew limit at the typical corner.
set clock_balance_own_windows {*.u_lane.partial* 2.31 2.74}
set clock_balance_sizes       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Collar registers at the test pins, stages at the plan's points and the
# sequencer's registers by the APB block (flow/mbist_place.tcl)
set mbist_place            1

# SRAM groups of the stages, by memory number: the west pair, the north
# strip, the south strip, the east pair and the line store
set mbist_groups {
    west  {0 1 2 6}
    north {3 5}
    south {4}
    east  {7 8 9 10}
    line  {11}
}

# Bars of the floorplan check: the farthest sequencer register from the APB
# block's centre, the longest hop of the command or the result, and the
# farthest collar register from its SRAM's edge, in um
set mbist_sequencer_bar 400
set mbist_hop_bar       2500
set mbist_collar_bar    60

# Sign-off's extraction read the new wires at the SRAMs' pin edges up to 20%
# over the flow's own estimate: trial t4 left 0.712 ns at green SRAM 3's
# A_ADDR[4] against the macro's 0.595 ns, and 360 fF on a read-data flop
# against 300 fF. Repair keeps 30% under both limits.
set design_repair_args {-slew_margin 30 -cap_margin 30}

# Pockets of fill for the spare stage on a 160 um grid (flow/spare_pockets.tcl):
# a register then lies at most 160 um from a pocket's centre, and 190 um
# from its far end, inside the spare plan's 200 um bar. Without them the
# rows of this layout left runs of fill that reached only to 327.5 um.
set spare_pocket_pitch     160
set spare_pocket_width     46
set spare_pocket_clearance 40
