# ============================================================================
# darling_oxi_common.sdc
# Clocks, derates and port budgets of the 125 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.27 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# Propagated once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings between core_clk and pclk
# ----------------------------------------------------------------------------

# The APB handshake passes its request and acknowledge through two-stage
# synchronizers, and the held address, data and read word do not change
# while the request or acknowledge that guards them is high. One core_clk
# period bounds each direction so that the held words settle before the
# synchronized control samples them. Hold is not checked between the two
# asynchronous clocks. At the grade the bound is one 8.0 ns period. The core
# copies the held words at the second core_clk edge after the request's
# first synchronizer stage takes the request, so more than one core_clk
# period after the words were launched; the pclk side reads the read word
# more than one 20 ns pclk period after the core wrote it. The shorter of
# the two periods bounds both directions.
set crossing_bound 8.0
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n and presetn are asserted at any time and released through the
# reset synchronizer of each domain, or straight from the pin in scan mode.
# The wire from the pin is bounded to one core_clk period, and removal is
# not checked against a clock that the pin does not follow.
set reset_inputs [get_ports {core_rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs $crossing_bound
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Loads in pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_ov_*]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

# Video inputs
set video_inputs [get_ports {s_nb_* s_wl_*}]
set_input_delay {*}$core_outside -max 3.6 $video_inputs
set_input_delay {*}$core_outside -min 0.0 $video_inputs

# Overlay output
set overlay_outputs [get_ports m_ov_*]
set_output_delay {*}$core_outside -max 4.5 $overlay_outputs
set_output_delay {*}$core_outside -min 0.0 $overlay_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan chains 0 to 14 on core_clk, chain 15 on pclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_input    [get_ports {scan_in[15]}]
set apb_scan_output   [get_ports {scan_out[15]}]
set_input_delay  {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 5.0 $apb_scan_input
set_input_delay  {*}$apb_outside  -min 0.0 $apb_scan_input
set_output_delay {*}$apb_outside  -max 5.0 $apb_scan_output
set_output_delay {*}$apb_outside  -min 0.0 $apb_scan_output
