{
  "top": "sezana_mmse",
  "files": [
    "rtl/mmse_pkg.sv",
    "rtl/mmse_clock_gate.sv",
    "rtl/mmse_sync.sv",
    "rtl/mmse_reset_sync.sv",
    "rtl/mmse_sram_factor_256x128.sv",
    "rtl/mmse_sram_factor_256x64.sv",
    "rtl/mmse_sram_factor_256x32.sv",
    "rtl/mmse_sram_regfile.sv",
    "rtl/mmse_pingpong.sv",
    "rtl/mmse_input_ring.sv",
    "rtl/mmse_factor_store.sv",
    "rtl/mmse_stream_in.sv",
    "rtl/mmse_prefix_adder.sv",
    "rtl/mmse_cordic_diag.sv",
    "rtl/mmse_cordic_offdiag.sv",
    "rtl/mmse_reciprocal.sv",
    "rtl/mmse_rotation_array.sv",
    "rtl/mmse_cmac_lane.sv",
    "rtl/mmse_forward_subst.sv",
    "rtl/mmse_back_subst.sv",
    "rtl/mmse_stream_out.sv",
    "rtl/mmse_sequencer.sv",
    "rtl/mmse_core_link.sv",
    "rtl/mmse_ahb_regs.sv",
    "rtl/sezana_mmse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sezana_mmse_tb",
    "files": [
      "tests/sezana_mmse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=downdate",
      "+test=framing",
      "+test=reset_backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=burst",
      "+test=saturate",
      "+test=registers",
      "+test=random",
      "+test=wide"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/mmse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sezana_mmse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
