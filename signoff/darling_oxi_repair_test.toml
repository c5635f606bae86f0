# ============================================================================
# darling_oxi_repair_test.toml
# Power and drop of the memory test (release 1.6.1)
# ============================================================================

# Release 1.6.1's sign-off configuration, with the testbench's memory test
# run as the power check's workload, from the landing edge of the start to
# DONE. Run with --only power,ir; the name stays the included one's.
include = "signoff/darling_oxi_repair.toml"

[power]
workload = "test=mbist,cases="
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
