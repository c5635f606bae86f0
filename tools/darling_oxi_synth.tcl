# ============================================================================
# darling_oxi_synth.tcl
# Synthesis of darling_oxi with gatesyn
# ============================================================================

# Arguments: output folder, then the RTL files
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The technology LEF gives the wire model; without it the library's wire load
# model roughly doubles the block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Macros last, since the first library sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_ref/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_ref/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# Scan flops come in after the floorplan. Latches, tri-states, delay cells
# and the clock gate without a test enable stay out of the logic, and so
# does sg13g2_dfrbp_2, as in the kit's flow platform.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that the netlist pairs with the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules so that every cell carries its unit in its name
set_keep_hierarchy oxi_*

read_rtl -top darling_oxi {*}$rtl_files
link_design darling_oxi

# Clock gates stay as written, one that is always enabled too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The functional constraints of the layout: the released ones unless
# SYNTH_SDC names a grade's
set synth_sdc [expr {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne "" ? $::env(SYNTH_SDC) : "constraints/darling_oxi_func.sdc"}]
read_sdc -read_dir /opt/signoff $synth_sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage
report_checks -path_count 20 -group_path_count 5
report_design_area

write_netlist -flat -paths $out_dir/darling_oxi.v
