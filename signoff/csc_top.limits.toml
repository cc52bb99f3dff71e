# ----------------------------------------------------------------------
# csc_top.limits.toml
# Top-level sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "clk_det"
modes          = ["func"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "clk_ahb"
modes          = ["func"]
period_ns      = 22.222
uncertainty_ns = [0.05, 0.67]

[[timing.clock]]
name           = "clk_det"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "clk_ahb"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.67]

# ----------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------

# north edge
[[timing.port]]
name      = "row_*"
modes     = ["func"]
input_ns  = [0.0, 6.1]
driver    = "sky130_fd_sc_hd__buf_4"

# east edge
[[timing.port]]
name      = "shutter"
modes     = ["func"]
input_ns  = [0.0, 4.4]
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "rdo_*"
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "h*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ----------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------
[[goal]]
figure = "bench_events_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_event_latency"
max    = 14

[[goal]]
figure = "bench_max_shutter_latency"
max    = 4

# ----------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------
# 6,600 x 1,100 um, set by the west SRAM row and the keep-out position
[[goal]]
figure = "die_area_um2"
max    = 7260000
