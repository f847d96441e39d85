{
  "top": "rre",
  "files": [
    "rtl/rre_sync.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_clock_mux.sv",
    "rtl/rre_sram_256x64.sv",
    "rtl/rre_sram_256x256.sv",
    "rtl/rre_sram_64x256.sv",
    "rtl/rre_clocks.sv",
    "rtl/rre_resets.sv",
    "rtl/rre_capture.sv",
    "rtl/rre_sample_buffer.sv",
    "rtl/rre_window.sv",
    "rtl/rre_tap_interp.sv",
    "rtl/rre_equalizer.sv",
    "rtl/rre_output.sv",
    "rtl/rre_position_model.sv",
    "rtl/rre_packet.sv",
    "rtl/rre_regs.sv",
    "rtl/rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eq",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/rre_tb_pkg.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=stalls",
      "+test=packets",
      "+test=resets",
      "+test=lengths",
      "+test=angles"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
