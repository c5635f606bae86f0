# ============================================================================
# darling_oxi_repair.toml
# Sign-off of release 1.6.1: release 1.6 with the reset and input-check repairs, in a new layout
# ============================================================================

include = "signoff/darling_oxi_125.limits.toml"
name    = "darling_oxi_repair"
design  = "build/repair/design.json"

# Memories. Their simulation models are the kit's with an optional fault,
# which the bench's run mbist_fault sets by plusargs; with none set they
# behave as the kit's (make mbist-sram-compare).
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["mbist/bench/fault_sram.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["mbist/bench/fault_sram.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/grade_125/darling_oxi_func.sdc"]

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

# Build products of the new layout of the patched RTL, whose spare stage
# writes the final layout
[vars]
build  = "build/repair"
layout = "final"

[files]
synth = "build/repair/layout/synth/darling_oxi.v"
def   = "$build/$layout/darling_oxi.def"
gds   = "$build/$layout/darling_oxi.gds"

# Release 1.6's ports, pins and outline; the cells and their wiring change
[frozen]
start  = "build/mbist/final/darling_oxi.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6.1 is a new layout of release 1.6 with the two repairs, a drop-in replacement for release 1.6: the ports, their pins, edges and order and the outline stay those of 1.6, while the cells and their wiring change"

# APB inputs without a register behind them
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has write bits 31 to 24; the widest, MAP, holds 24 bits"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge_q", "u_apb.request_q"]
reason = "request and acknowledge of the four-phase APB handshake"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "core reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "APB reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_apb_reset.second_stage", "u_core_reset.second_stage"]
reason = "each domain's synchronized reset passes a two-stage synchronizer on both edges into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write_q", "u_apb.held_data_q", "u_apb.held_address_q"]
to     = ["u_apb.core_write_q", "u_apb.core_data_q", "u_apb.core_address_q"]
reason = "held in pclk registers from before the request rises until the acknowledge falls; the core copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data_q"]
to     = ["u_apb.apb_prdata"]
reason = "written by the core before the acknowledge rises and unchanged until the next access; the pclk side reads it when the synchronized acknowledge rises"

# Registers that synthesis re-encodes
[[retimed]]
registers = ["u_search.u_control.*"]
reason    = "synthesis simplifies the loader's column and word registers from their reachable values, which a register-by-register comparison cannot follow; the sequential equivalence of the synthesized and final netlists with the RTL is proved by the project's equivalence check"
