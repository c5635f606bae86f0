# ============================================================================
# settings.tcl
# Layout settings of the 125 MHz speed grade (revision 1.3), over those of 1.0
# ============================================================================
#
# Sourced at the end of flow/settings.tcl when FLOW_VARIANT is grade_125.
# The RTL is release 1.1's and the outline, SRAM plan and pins are those of
# release 1.2, so the settings of the compact outline stand here first;
# doc/grade_125.rst gives the plan that the grade's own figures come from.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set func_sdc           constraints/grade_125/darling_oxi_func.sdc

# ----------------------------------------------------------------------------
# Floorplan, macros and pins: release 1.2's
# ----------------------------------------------------------------------------

set die_width          3072.0
set die_height         2048.0
set die_area_ceiling   6.3e6
set target_utilization 0.68
set floorplan_plan     compact
set macro_halo         10.0
set pin_table          flow/compact/pins_1_1.tsv
set region_density     0.82
set clock_balance_window 0.23

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------

# Groups of clock sinks for the clock check, each a name and a selector,
# tried in order until one matches: sram (SRAM clock pins), gate (clock
# gates), port (registers on a path from or to a port with a budget on the
# same clock), pattern:GLOB (registers whose name matches) and register
# (any other register). flow/grade_125/clock_targets.tsv holds each group's
# window.
set clock_groups {
    {sram       sram}
    {gate       gate}
    {port       port}
    {lane_first pattern:*.u_lane.partial*}
    {read       pattern:*.captured_q*}
    {read       pattern:u_smooth.stored_q*}
    {launch     pattern:u_search.u_window.*}
    {launch     pattern:u_search.u_block.*}
    {register   register}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Read-data flops at their SRAM's pins (design review C4, C5)
set capture_at_pins    1

# ----------------------------------------------------------------------------
# Clock plan
# ----------------------------------------------------------------------------

# Each SRAM's clock leads its read-data flops; the lanes' first stage is
# clocked one buffer later than the rest. A buffer of drive 1 in front of
# eight flops left 291 of their clock pins over sign-off's 150 ps of slew
# at the typical corner (up to 223 ps), so the buffer has drive 2.
set sram_clock_lead       0.6

# The plan's SRAM window ends at 1.80 ns on sign-off's parasitics at the
# slow corner. Wires from placement read the SRAMs' own clock buffers up to
# 0.2 ns early (NB0 1.649 against 1.801 ns, R1 1.612 against 1.818 ns, in
# the first release build), so the flow aims at 1.60 ns.
set sram_clock_latest     1.60
set delayed_clock_pattern *.u_lane.partial*
set delayed_clock_buffer  sg13g2_buf_2

# The calibration table is gathered into the north-east gap and the colour
# map out of it. Left free, placement split the calibration table across
# the 88 um passage between G2 and the east pair, and 334 of its own nets
# then crossed that passage, which overflowed in global routing.
set unit_fence_pattern      *u_colour_map.*
set unit_fence_west_of      *u_ratio_band.*
set unit_fence_east_pattern *u_calibration.*

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

# Sign-off's parasitics read long nets slower than the flow's extraction: on
# the first layout the APB read register missed by 0.27 ns there, through a
# NAND4 of drive 1 on 135 fF, where the flow read the routed layout met by
# 0.24 ns. The ECO repairs setup on sign-off's parasitics before hold.
set eco_setup_repair   1
set eco_setup_margin   0.05
