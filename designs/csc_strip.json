{
  "top": "csc_strip",
  "files": [
    "rtl/csc_clock_gate.sv",
    "rtl/csc_strip_window.sv",
    "rtl/csc_strip_compare.sv",
    "rtl/csc_strip_select.sv",
    "rtl/csc_strip_queue.sv",
    "rtl/csc_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_det",
      "period_ns": 11.111,
      "target_ns": 11.111
    }
  ],
  "reset": {
    "port": "rst_det_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csc_tb",
    "files": [
      "rtl/csc_sync.sv",
      "rtl/csc_reset_sync.sv",
      "rtl/csc_sram_512x32.sv",
      "rtl/csc_top_station.sv",
      "rtl/csc_top_reset_station.sv",
      "rtl/csc_top_resets.sv",
      "rtl/csc_top_ahb.sv",
      "rtl/csc_top_registers.sv",
      "rtl/csc_top_frame.sv",
      "rtl/csc_top_trim.sv",
      "rtl/csc_top_rebin.sv",
      "rtl/csc_top_readout.sv",
      "rtl/csc_top.sv",
      "model/csc_model_pkg.sv",
      "tb/csc_tb_pkg.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/csc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_strip0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shutter +seed=3",
      "+test=frames +seed=4",
      "+test=pending +seed=5",
      "+test=readout +seed=6",
      "+test=resets +seed=7",
      "+test=ahb +seed=8",
      "+test=boundary +seed=9",
      "+test=binning +seed=10",
      "+test=resets_alone +seed=11",
      "+test=resets_minimum +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csc_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/csc_strip/config.mk",
    "sdc": [
      "constraints/csc_strip/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
