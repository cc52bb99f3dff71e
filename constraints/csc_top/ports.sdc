# ============================================================================
# ports.sdc
# Top-level port loads, drivers and budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The mode file
# must have created the clocks and set its case analysis before this file.

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set outside_det [at_mean_arrival clk_det]
set outside_ahb [at_mean_arrival clk_ahb]

# ----------------------------------------------------------------------------
# Resets, east edge
# ----------------------------------------------------------------------------
# Both resets are asynchronous. Their delay counts from the clock's source
# rather than the registers' mean arrival, so that the mode files' bound
# covers the wire from the pin alone and not the tree's latency as well.
set_input_delay -clock clk_det 0.0 [get_ports rst_det_n]
set_input_delay -clock clk_ahb 0.0 [get_ports rst_ahb_n]

# ----------------------------------------------------------------------------
# Row slices, north edge, clk_det
# ----------------------------------------------------------------------------
set row_inputs [get_ports {row_pixels[*] row_strobe[*]}]
set_input_delay {*}$outside_det -max 6.1 $row_inputs
set_input_delay {*}$outside_det -min 0.0 $row_inputs

# ----------------------------------------------------------------------------
# Shutter, east edge, clk_det
# ----------------------------------------------------------------------------
set_input_delay {*}$outside_det -max 4.4 [get_ports shutter]
set_input_delay {*}$outside_det -min 0.0 [get_ports shutter]

# ----------------------------------------------------------------------------
# Readout stream, east edge, clk_det
# ----------------------------------------------------------------------------
set readout_outputs [get_ports {rdo_data[*] rdo_valid rdo_last}]
set_input_delay  {*}$outside_det -max 4.4 [get_ports rdo_ready]
set_input_delay  {*}$outside_det -min 0.0 [get_ports rdo_ready]
set_output_delay {*}$outside_det -max 4.4 $readout_outputs
set_output_delay {*}$outside_det -min 0.0 $readout_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave, east edge, clk_ahb
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$outside_ahb -max 10.0 $ahb_inputs
set_input_delay  {*}$outside_ahb -min 0.0  $ahb_inputs
set_output_delay {*}$outside_ahb -max 10.0 $ahb_outputs
set_output_delay {*}$outside_ahb -min 0.0  $ahb_outputs
