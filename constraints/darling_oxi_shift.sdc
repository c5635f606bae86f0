# ============================================================================
# darling_oxi_shift.sdc
# Scan shift mode constraints
# ============================================================================

set core_clk_period 20.0
set pclk_period     20.0

# Shift state of the test inputs. scan_mode hands every flop's reset to its
# pin and scan_en selects the scan data and opens the clock gates, so both
# are held high in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] darling_oxi_common.sdc]
