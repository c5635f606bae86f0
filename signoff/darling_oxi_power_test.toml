# ============================================================================
# darling_oxi_power_test.toml
# Power and drop of the memory test with video running
# ============================================================================

# Revision 1.7's sign-off configuration, with the testbench's memory test
# run as the power check's workload, from the landing edge of the start to
# DONE. Video runs through the test. Run with --only power,ir; the name
# stays the included one's.
include = "signoff/darling_oxi_power.toml"

[power]
workload = "test=mbist,cases="
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
