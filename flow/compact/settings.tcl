# ============================================================================
# settings.tcl
# Layout settings of the compact outline (revision 1.2), over those of 1.0
# ============================================================================
#
# Sourced at the end of flow/settings.tcl when FLOW_VARIANT is compact. The
# RTL is release 1.1's; only the layout differs. doc/compact.rst gives the
# plan that these figures come from.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 3:2 wide under the 6,300,000 um2 ceiling of the compact limits
set die_width          3072.0
set die_height         2048.0
set die_area_ceiling   6.3e6

# The outline report's reference utilization: release 1.1's cells in this
# core less the SRAMs
set target_utilization 0.68

# SRAM arrangement of the compact plan: 1.0's, with G2 moved from the south
# strip to the north strip
set floorplan_plan     compact

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# The line store's pins face a gap of 39 um below the west pair, which a
# 20 um halo would leave without rows for its capture flops
set macro_halo         10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Release 1.1's pins, edge and order, from its final DEF
set pin_table          flow/compact/pins_1_1.tsv

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill 76% of the free rows, so the placer raises 1.0's target of
# 0.70 to 0.76 (GPL-0302), and timing-driven placement then to 0.81. Set
# from the start, 0.82 crowded the north-east gap further and 0.76 gave
# the same layout (runs c04 and c05 in record r11), so the target is left
# at 1.0's. The floorplan check holds each placed region to 82%.
set region_density     0.82

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The register latency spread of the routed tree moves with small changes
# of placement: 0.269 ns at the slow corner in trial c02 of record r11,
# through a few leaves at either end, and 0.220 ns once the east pins took
# their 1.1 places. Before the hold repair, the ECO resizes the leaves whose
# registers fall outside the window of this width that holds the most.
set clock_balance_window 0.23
