# ============================================================================
# darling_oxi_mbist_test.toml
# Power and drop of the memory test (revision 1.6)
# ============================================================================

# Revision 1.6's sign-off configuration, with the testbench's memory test
# run as the power check's workload, from the landing edge of the start to
# DONE. Run with --only power,ir; the name stays the included one's.
include = "signoff/darling_oxi_mbist.toml"

[power]
workload = "test=mbist,cases="
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
