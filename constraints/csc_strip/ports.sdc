# ============================================================================
# ports.sdc
# Strip partition port loads, drivers and budgets
# ============================================================================

# Budgets count from the mean clock arrival at the partition's registers, so
# they hold for every copy whatever the top's tree does. The mode file must
# have created clk_det and set its case analysis before this file is read.

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

# The partition's Liberty views are written without a driver on the clock,
# since write_timing_model would count its delay into every arc.
if {![info exists ::strip_timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk_det]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_det]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The top releases the reset from one synchronizer through a buffer tree
# across the die. Its 5.0 ns leaves the partition's own reset buffers about
# 5.5 ns before the recovery check. That tree takes 0.5 ns at least to the
# nearest partition pin, which the removal check of the partition's late
# registers needs (it missed by 0.070 ns against 0.0, run 9).
set_input_delay {*}$outside -max 5.0 [get_ports rst_det_n]
set_input_delay {*}$outside -min 0.5 [get_ports rst_det_n]

# ----------------------------------------------------------------------------
# Row slice, north edge
# ----------------------------------------------------------------------------
# The top's 6.1 ns pin budget plus 0.9 ns for its input buffer and wire
set row_inputs [get_ports {row_pixels[*] row_strobe}]
set_input_delay {*}$outside -max 7.0 $row_inputs
set_input_delay {*}$outside -min 0.0 $row_inputs

# ----------------------------------------------------------------------------
# Shutter and configuration, south edge
# ----------------------------------------------------------------------------
# Both come from the top's station registers just south of the partition
set control_inputs [get_ports {shutter noise_floor[*]}]
set_input_delay {*}$outside -max 4.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# ----------------------------------------------------------------------------
# Neighbour exchange, west and east edges
# ----------------------------------------------------------------------------
# The sender keeps its register to pin path within 2.5 ns, and the top wire
# may take 3.0 ns, which covers the u_strip1 to u_strip2 run above the
# keep-out. An output delay of 8.6 ns holds this partition to the same 2.5 ns.
set exchange_inputs  [get_ports {west_pixel_in[*] west_strobe_in east_pixel_in[*] east_strobe_in}]
set exchange_outputs [get_ports {west_pixel_out[*] west_strobe_out east_pixel_out[*] east_strobe_out}]
set_input_delay  {*}$outside -max 5.5 $exchange_inputs
set_input_delay  {*}$outside -min 0.0 $exchange_inputs
set_output_delay {*}$outside -max 8.6 $exchange_outputs
set_output_delay {*}$outside -min 0.0 $exchange_outputs

# ----------------------------------------------------------------------------
# Events, south edge
# ----------------------------------------------------------------------------
# The event register drives the trim SRAM address at the top directly
set event_outputs [get_ports {evt_valid evt_pixel[*] evt_energy[*]}]
set_output_delay {*}$outside -max 9.0 $event_outputs
set_output_delay {*}$outside -min 0.0 $event_outputs

# ----------------------------------------------------------------------------
# Status pulses, south edge
# ----------------------------------------------------------------------------
set status_outputs [get_ports {west_mismatch east_mismatch queue_overflow}]
set_output_delay {*}$outside -max 8.0 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs
