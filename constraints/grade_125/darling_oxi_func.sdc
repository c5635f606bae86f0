# ============================================================================
# darling_oxi_func.sdc
# Functional mode constraints of the 125 MHz speed grade
# ============================================================================
#
# The released functional constraints with core_clk at 8.0 ns. The file that
# this one sources, beside it, bounds the crossings by one core_clk period
# of the grade. Scan shift runs at 50 MHz in every grade, so the shift mode
# keeps the released constraints.

set core_clk_period 8.0
set pclk_period     20.0

# Test inputs at their functional values. scan_mode selects the synchronized
# resets and scan_en the functional data and open clock gates, so both are
# held low in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] darling_oxi_common.sdc]
