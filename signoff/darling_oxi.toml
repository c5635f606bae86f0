# ============================================================================
# darling_oxi.toml
# Sign-off configuration of the darling_oxi macro
# ============================================================================

include = "signoff/darling_oxi.limits.toml"
design  = "design.json"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/darling_oxi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/darling_oxi_shift.sdc"]

# Port budgets in mode shift, as in func
[[timing.port]]
name     = "s_nb_*"
modes    = ["shift"]
input_ns = [0.0, 3.6]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name     = "s_wl_*"
modes    = ["shift"]
input_ns = [0.0, 3.6]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "m_ov_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan ports, from the tester
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 5.0]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Build products
[files]
synth = "build/darling_oxi/synth/darling_oxi.v"
def   = "build/darling_oxi/final/darling_oxi.def"
gds   = "build/darling_oxi/final/darling_oxi.gds"
