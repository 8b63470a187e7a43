{
  "top": "qdm_slice",
  "files": [
    "rtl/qdm_clock_gate.sv",
    "rtl/qdm_sync.sv",
    "rtl/qdm_reset_sync.sv",
    "rtl/qdm_sram_512x32.sv",
    "rtl/qdm_sincos_rom.sv",
    "rtl/qdm_rs_port.sv",
    "rtl/qdm_timing.sv",
    "rtl/qdm_equalizer.sv",
    "rtl/qdm_carrier.sv",
    "rtl/qdm_slicer.sv",
    "rtl/qdm_fec_port.sv",
    "rtl/qdm_state_store.sv",
    "rtl/qdm_warm_start.sv",
    "rtl/qdm_regs.sv",
    "rtl/qdm_ahb_slave.sv",
    "rtl/qdm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ahb_hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "qdm_slice_tb",
    "files": ["model/qdm_model.sv", "tb/qdm_channel_pkg.sv", "tb/qdm_slice_tb.sv"],
    "inc": ["model"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=acquire", "+test=retune,retune_same", "+test=ahb", "+test=core_reset",
                 "+test=fabric_reset,fabric_first", "+test=overflow", "+test=hold,retune_window", "+test=entries",
                 "+test=stress", "+test=test_mode", "+test=meet"]
  },
  "spec": "doc/plan.rst",
  "model": "model/qdm_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/qdm_slice/setup.tcl", "sdc": ["constraints/qdm_slice.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
