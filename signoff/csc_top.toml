# ============================================================================
# csc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/csc_top.limits.toml", "signoff/csc_top_power.toml"]
design   = "designs/csc_top.json"
patience = 6

[files]
synth = "build/csc_top/synth.v"
odb   = "build/csc_top/final.odb"
gds   = "build/csc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Neither the SRAM's LEF nor the partition's abstract gives its inputs a
# gate area. The flow reads run-time copies with 0.06 um2 on every input,
# so that its antenna repair sees the nets into them, and these are named
# here as well.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/csc_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/csc_tb_pkg.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "csc_strip"
lef  = "build/csc_top/views/csc_strip.lef"
gds  = "build/csc_strip/final.gds"
lib  = { slow = "build/csc_strip/csc_strip_ss_100C_1v60.lib", typical = "build/csc_strip/csc_strip_tt_025C_1v80.lib", fast = "build/csc_strip/csc_strip_ff_n40C_1v95.lib" }

# The kit's SRAM Liberty limits the slew on these pins to 0.04 ns, which no
# cell of the kit meets. The SDC's limit holds there instead.
[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is below any driver of the kit"

# ----------------------------------------------------------------------------
# Port budgets the limits leave open
# ----------------------------------------------------------------------------
# Scan and test pins sit beside the readout pins on the east edge and face
# the same chip control, so they take the readout's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 4.4]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "clk_*"
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "rst_*"
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_strip*/scan_in*" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped for scan flops and stitched after global placement; the stitch drives each partition's scan inputs from the top's chains in place of the scan_in ports, and the partition reads them only while scan_en is high, so they are held low in the functional comparison"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches where a chain enters and leaves each partition, which is clocked apart from the top's registers"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] is read"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.bridge_request", "u_registers.bridge_acknowledge"]
reason = "request and acknowledge of the bridge between clk_ahb and clk_det, each into a two-stage csc_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_det_n", "rst_ahb_n"]
modes  = ["func"]
reason = "each reset pin reaches only the csc_reset_sync of each domain, which asserts at once and releases on that domain's clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.bridge_address", "u_ahb.bridge_write", "u_ahb.bridge_write_data"]
reason = "held by the AHB side from the request until the acknowledge, and taken in the detector domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.bridge_read_data", "u_registers.bridge_error"]
reason = "held by the detector side from the acknowledge until the request falls, and taken in the AHB domain only on the synchronized acknowledge"
