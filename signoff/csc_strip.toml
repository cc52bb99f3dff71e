# ============================================================================
# csc_strip.toml
# Sign-off configuration of the strip partition
# ============================================================================

include  = "signoff/csc_strip.limits.toml"
design   = "designs/csc_strip.json"
patience = 3

[files]
synth = "build/csc_strip/synth.v"
odb   = "build/csc_strip/final.odb"
gds   = "build/csc_strip/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csc_strip/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc_strip/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, functional mode, against the mean clock arrival
# ----------------------------------------------------------------------------
# The top's reset tree takes at least 0.5 ns to any partition pin. This
# entry stands first, so that it binds the reset ahead of the default.
[[timing.port]]
name      = "rst_det_n"
input_ns  = [0.5, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name     = "row_*"
input_ns = [0.0, 7.0]

[[timing.port]]
name     = "*_pixel_in*"
input_ns = [0.0, 5.5]

[[timing.port]]
name     = "*_strobe_in"
input_ns = [0.0, 5.5]

[[timing.port]]
name      = "*_pixel_out*"
output_ns = [0.0, 8.6]

[[timing.port]]
name      = "*_strobe_out"
output_ns = [0.0, 8.6]

[[timing.port]]
name      = "evt_*"
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "*_mismatch"
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "queue_overflow"
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into two chains after global placement"
