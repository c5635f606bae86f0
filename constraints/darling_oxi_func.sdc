# ============================================================================
# darling_oxi_func.sdc
# Functional mode constraints
# ============================================================================

set core_clk_period 9.009
set pclk_period     20.0

# Test inputs at their functional values. scan_mode selects the synchronized
# resets and scan_en the functional data and open clock gates, so both are
# held low in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] darling_oxi_common.sdc]
