# ----------------------------------------------------------------------
# csc_strip.limits.toml
# Strip partition sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "clk_det"
modes          = ["func"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "clk_det"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.33]

# ----------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------
# 1,100.28 x 168.64 um, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 185552
