# ============================================================================
# darling_oxi_power_quiet.toml
# Power and drop of the memory test with video stopped
# ============================================================================

# Revision 1.7's sign-off configuration, with the host's test procedure
# run with video stopped as the power check's workload, from the landing
# edge of the start to DONE. The sources stop between two lines and the
# core reset closes the open field before the start, because an open field
# keeps the datapath running on missing lines. The run is the testbench's
# own on a case set that make power-quiet-cases writes from the reference
# model. Run with --only power,ir; the name stays the included one's.
include = "signoff/darling_oxi_power.toml"

[power]
workload = "+test=mbist_quiet +cases=build/power/testbench/cases_8ns/"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
