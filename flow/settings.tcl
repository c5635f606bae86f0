# ============================================================================
# settings.tcl
# Layout settings of darling_oxi by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

set design_name  darling_oxi
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/darling_oxi"}]
set netlist      [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/darling_oxi.v"}]
set report_dir   $build_dir/reports
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# SRAM views from the kit itself. The flow platform's copy of the 1P
# Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which no load meets.
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set band_sram    RM_IHPSG13_1P_1024x64_c2_bm_bist
set line_sram    RM_IHPSG13_2P_1024x32_c2_bm_bist

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs   [list $sram_dir/lef/$band_sram.lef $sram_dir/lef/$line_sram.lef]

set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_dir/lib/${band_sram}_slow_1p08V_125C.lib \
               $sram_dir/lib/${line_sram}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_dir/lib/${band_sram}_fast_1p32V_m55C.lib \
               $sram_dir/lib/${line_sram}_fast_1p32V_m55C.lib]]

# Cells that repairs must not pick, as in the kit's flow platform
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

set rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set func_sdc     constraints/darling_oxi_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline 3:2 wide, from the synthesis at LANES = 24, where the scanned cells
# fill 56% of the core less the SRAMs. The floorplan stage reports that die
# again for every netlist.
set die_width          3222.0
set die_height         2148.0
set core_margin        20.0
set target_utilization 0.56
set die_area_ceiling   7.0e6

set site_name          CoreSite
set track_x_pitch      0.48
set track_y_pitch      0.42

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Instance name patterns of the SRAM groups, taken in dictionary order
set nb_pattern         *u_nb_band.*
set green_pattern      *u_green_band.*
set ratio_pattern      *u_ratio_band.*
set line_pattern       *u_line_store.*

set macro_halo         20.0
set macro_channel      80.0
set macro_stack_gap    10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layer      Metal3
set pin_ver_layer      Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set strap_m5_width     2.0
set strap_m5_pitch     45.36
set strap_m5_offset    10.0
set strap_tm1_width    2.2
set strap_tm1_pitch    36.0
set strap_tm1_offset   8.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 14 on core_clk, chain 15 on pclk
set core_chain_count   15
set apb_chain          15
set scan_twins {
    sg13g2_dfrbp_1     sg13g2_sdfrbp_1
    sg13g2_dfrbp_2     sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
}
set sync_first_stage   *first_stage*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.70
set setup_margin       0.0

# A derivative may keep repair_design a margin under Liberty's slew and
# capacitance limits; the release layout repairs to the limits themselves
set design_repair_args {}

# A derivative may hold the read-data flops at their SRAM's pins during
# global placement (flow/capture_place.tcl); the release layout does not
set capture_at_pins    0

# Pockets of fill held free for a spare stage (flow/spare_pockets.tcl): none
# in the release layout
set spare_pocket_pitch     0
set spare_pocket_width     46
set spare_pocket_clearance 60
set spare_pocket_points    {}
set spare_pocket_edge_spacing 0
set spare_pocket_edge_clearance 0

# Memory test placement rules (flow/mbist_place.tcl): none in the release
# layout
set mbist_place            0

# A derivative may keep a unit west of a group of SRAMs during placement
# (flow/unit_fence.tcl); the release layout does not
set unit_fence_pattern ""
set unit_fence_west_of ""
set unit_fence_east_pattern ""
set unit_fence_gap_density 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8

# Wide clusters fill the leaves to the fanout limit. At 60 um two leaves in
# three drove one to three flops, and the tree took 9,300 buffers. At 400 um
# the leaf wires inside the large gated branches spread their flops' latency
# by up to 0.2 ns, so 250 um trades 450 more buffers for a tighter tree.
set cts_cluster_diameter 250
set cts_max_skew         0.25
set cts_max_slew         0.20
set cts_sram_buffer      sg13g2_buf_4

# SRAM clock pins that the tree hangs on their capture branch
set sram_clock_pins      {A_CLK B_CLK}

# Clock offsets of a derivative's clock plan (flow/clock_plan.tcl): none in
# the release layout
set sram_clock_lead       0.0
set sram_clock_latest     100.0
set delayed_clock_pattern ""
set delayed_clock_buffer  sg13g2_buf_1

# Hold into the SRAMs needs a margin at the fast corner
set hold_margin          0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_signal_layer   Metal2
set max_signal_layer   Metal5
set layer_adjustments {
    Metal2             0.65
    Metal3             0.50
    Metal4             0.15
    Metal5             0.15
}
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set route_iterations   64
set routed_hold_margin 0.1

# A derivative with spare pockets may lay its fill before the repair on the
# routed wires (flow/route.tcl); the release layout fills after it
set routed_fill_first  0
set fill_cells         {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ----------------------------------------------------------------------------
# Hold repair on the routed layout
# ----------------------------------------------------------------------------

# Sign-off's parasitics by flow corner, and the hold margin kept against them.
# A margin of 0.01 ns left 9 ps at the fast corner; 0.04 ns keeps about
# 40 ps beyond the uncertainty for a few hundred buffers.
set eco_spef_corners {
    slow               slow_1p08V_125C
    fast               fast_1p32V_m40C
}
set eco_hold_margin    0.04

# A derivative may repair setup on sign-off's parasitics before the hold
# repair, keeping this margin; the release layout does not
set eco_setup_repair   0
set eco_setup_margin   0.0

# A derivative may hold its spare pockets free through the hold repair; the
# release layout has none
set eco_keep_pockets   0

# A derivative may repair slew and capacitance on sign-off's parasitics in
# the ECO, with these repair_design options; the release layout does not
set eco_design_args    {}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Window pair register and the lanes that it feeds
set window_pattern     *u_search.u_window.*
set lane_instance      u_lane
set lane_pattern       *.$lane_instance.*
set worst_path_count   2000
set unit_containers    {u_search}

# ----------------------------------------------------------------------------
# Derivatives
# ----------------------------------------------------------------------------

# The release layout places its SRAMs by 1.0's plan and lets placement order
# the pins. A derivative layout of the same RTL, such as the compact outline
# of revision 1.2, names its folder under flow/ in FLOW_VARIANT, and that
# folder's settings.tcl overrides the settings above.
set floorplan_plan     release
set pin_table          ""
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join [file dirname [info script]] $::env(FLOW_VARIANT) settings.tcl]
}
