// ============================================================================
// csc_bridge_registers.svh
// Every register of the bridge copy, with its reset
// ============================================================================

// BRIDGE_RESET(path, reset) names a register and the active-low net of its
// own asynchronous reset, BRIDGE_FREE(path) a register without one. Paths
// are inside csc_bridge_copy. Two macros select the registers that only some
// trees have. RESET_STATE_SYNC adds the two synchronizers that each half of
// the bridge takes the other domain's reset through, and takes the reset off
// the read data and error of the acknowledge. HANDSHAKE_FREE_FLAGS adds the
// captured address phase and the two flags that gate the payload loads.
// tb/bridge.sh checks this list against the flip-flops of the tree.

// reset synchronizers
`BRIDGE_RESET(u_resets.u_detector_reset.stage1,       u_resets.u_detector_reset.async_reset_n)
`BRIDGE_RESET(u_resets.u_detector_reset.stage2,       u_resets.u_detector_reset.async_reset_n)
`BRIDGE_RESET(u_resets.u_detector_station.stage,      u_resets.u_detector_station.reset_in_n)
`BRIDGE_RESET(u_resets.u_ahb_reset_det.stage1,        u_resets.u_ahb_reset_det.async_reset_n)
`BRIDGE_RESET(u_resets.u_ahb_reset_det.stage2,        u_resets.u_ahb_reset_det.async_reset_n)
`BRIDGE_RESET(u_resets.u_ahb_reset.stage1,            u_resets.u_ahb_reset.async_reset_n)
`BRIDGE_RESET(u_resets.u_ahb_reset.stage2,            u_resets.u_ahb_reset.async_reset_n)
`BRIDGE_RESET(u_resets.u_detector_reset_ahb.stage1,   u_resets.u_detector_reset_ahb.async_reset_n)
`BRIDGE_RESET(u_resets.u_detector_reset_ahb.stage2,   u_resets.u_detector_reset_ahb.async_reset_n)
`ifdef RESET_STATE_SYNC
`BRIDGE_RESET(u_resets.u_ahb_state_det.stage1,        u_resets.u_ahb_state_det.reset_n)
`BRIDGE_RESET(u_resets.u_ahb_state_det.stage2,        u_resets.u_ahb_state_det.reset_n)
`BRIDGE_RESET(u_resets.u_detector_state_ahb.stage1,   u_resets.u_detector_state_ahb.reset_n)
`BRIDGE_RESET(u_resets.u_detector_state_ahb.stage2,   u_resets.u_detector_state_ahb.reset_n)
`endif

// AHB-Lite slave
`BRIDGE_RESET(u_ahb.hreadyout,                        u_ahb.ahb_reset_n)
`BRIDGE_RESET(u_ahb.hresp,                            u_ahb.ahb_reset_n)
`BRIDGE_RESET(u_ahb.waiting,                          u_ahb.ahb_reset_n)
`BRIDGE_RESET(u_ahb.hrdata,                           u_ahb.ahb_reset_n)
`BRIDGE_RESET(u_ahb.bridge_request,                   u_ahb.bridge_reset_n)
`BRIDGE_RESET(u_ahb.u_acknowledge_sync.stage1,        u_ahb.u_acknowledge_sync.reset_n)
`BRIDGE_RESET(u_ahb.u_acknowledge_sync.stage2,        u_ahb.u_acknowledge_sync.reset_n)
`BRIDGE_FREE(u_ahb.bridge_address)
`BRIDGE_FREE(u_ahb.bridge_write)
`BRIDGE_FREE(u_ahb.bridge_write_data)
`ifdef HANDSHAKE_FREE_FLAGS
`BRIDGE_RESET(u_ahb.request_free,                     u_ahb.bridge_reset_n)
`BRIDGE_FREE(u_ahb.captured_word)
`BRIDGE_FREE(u_ahb.captured_write)
`endif

// detector-domain registers
`BRIDGE_RESET(u_registers.u_request_sync.stage1,      u_registers.u_request_sync.reset_n)
`BRIDGE_RESET(u_registers.u_request_sync.stage2,      u_registers.u_request_sync.reset_n)
`BRIDGE_RESET(u_registers.bridge_acknowledge,         u_registers.bridge_reset_n)
`BRIDGE_RESET(u_registers.trim_busy,                  u_registers.bridge_reset_n)
`BRIDGE_RESET(u_registers.trim_go,                    u_registers.bridge_reset_n)
`ifdef HANDSHAKE_FREE_FLAGS
`BRIDGE_RESET(u_registers.acknowledge_free,           u_registers.bridge_reset_n)
`endif
`ifdef RESET_STATE_SYNC
`BRIDGE_FREE(u_registers.bridge_error)
`BRIDGE_FREE(u_registers.bridge_read_data)
`else
`BRIDGE_RESET(u_registers.bridge_error,               u_registers.bridge_reset_n)
`BRIDGE_RESET(u_registers.bridge_read_data,           u_registers.bridge_reset_n)
`endif
`BRIDGE_FREE(u_registers.trim_address)
`BRIDGE_FREE(u_registers.trim_write)
`BRIDGE_FREE(u_registers.trim_write_data)
`BRIDGE_RESET(u_registers.noise_floor,                u_registers.detector_reset_n)
`BRIDGE_RESET(u_registers.thresholds,                 u_registers.detector_reset_n)
`BRIDGE_RESET(u_registers.errors,                     u_registers.detector_reset_n)

// trim ports
`BRIDGE_RESET(u_west_trim_station.bus_out,            u_west_trim_station.rst_det_n)
`BRIDGE_RESET(u_trim_port0.pending,                   u_trim_port0.rst_det_n)
`BRIDGE_RESET(u_trim_port0.served,                    u_trim_port0.rst_det_n)
`BRIDGE_RESET(u_trim_port0.done,                      u_trim_port0.rst_det_n)
`BRIDGE_FREE(u_trim_port0.read_data)
`BRIDGE_RESET(u_trim_port1.pending,                   u_trim_port1.rst_det_n)
`BRIDGE_RESET(u_trim_port1.served,                    u_trim_port1.rst_det_n)
`BRIDGE_RESET(u_trim_port1.done,                      u_trim_port1.rst_det_n)
`BRIDGE_FREE(u_trim_port1.read_data)
