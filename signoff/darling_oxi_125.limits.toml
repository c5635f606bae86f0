# Darling-OXI, 125 MHz speed grade: the limits of the specification with
# core_clk at 8.0 ns, in the compact outline of release 1.2
kind  = "block"
kit   = "ihp-sg13g2"
cells = 200000                      # ceiling: twice the planned 100,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.0                # 125 MHz
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0               # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 20.0               # scan shift at 50 MHz
uncertainty_ns = [0.05, 0.27]

# Port budgets by interface, functional mode
[[timing.port]]
name     = "s_nb_*"
modes    = ["func"]
input_ns = [0.0, 3.6]               # the ISP abuts the macro
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name     = "s_wl_*"
modes    = ["func"]
input_ns = [0.0, 3.6]               # the frame store abuts the macro
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "m_ov_*"
modes     = ["func"]
output_ns = [0.0, 4.5]              # the compositor sits across the die
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Goals
[[goal]]
figure = "die_area_um2"
max    = 6300000                    # the compact outline of release 1.2, 3,072 x 2,048 um

[[goal]]
figure = "bench_latency_cycles"
min    = 39504                      # 24 line periods of 1,646 cycles, exact
max    = 39504

[[goal]]
figure = "bench_overlay_beats_per_line"
min    = 960                        # one overlay pixel per cycle over every active line
max    = 960
