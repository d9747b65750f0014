{
  "top": "sezana_mmse",
  "files": [
    "build/eco/source/rtl/mmse_pkg.sv",
    "build/eco/source/rtl/mmse_clock_gate.sv",
    "build/eco/source/rtl/mmse_sync.sv",
    "build/eco/source/rtl/mmse_reset_sync.sv",
    "build/eco/source/rtl/mmse_sram_factor_256x128.sv",
    "build/eco/source/rtl/mmse_sram_factor_256x64.sv",
    "build/eco/source/rtl/mmse_sram_factor_256x32.sv",
    "build/eco/source/rtl/mmse_sram_regfile.sv",
    "build/eco/source/rtl/mmse_pingpong.sv",
    "build/eco/source/rtl/mmse_input_ring.sv",
    "build/eco/source/rtl/mmse_factor_store.sv",
    "build/eco/source/rtl/mmse_stream_in.sv",
    "build/eco/source/rtl/mmse_prefix_adder.sv",
    "build/eco/source/rtl/mmse_cordic_diag.sv",
    "build/eco/source/rtl/mmse_cordic_offdiag.sv",
    "build/eco/source/rtl/mmse_reciprocal.sv",
    "build/eco/source/rtl/mmse_rotation_array.sv",
    "build/eco/source/rtl/mmse_cmac_lane.sv",
    "build/eco/source/rtl/mmse_forward_subst.sv",
    "build/eco/source/rtl/mmse_back_subst.sv",
    "build/eco/source/rtl/mmse_stream_out.sv",
    "build/eco/source/rtl/mmse_sequencer.sv",
    "build/eco/source/rtl/mmse_core_link.sv",
    "build/eco/source/rtl/mmse_ahb_regs.sv",
    "build/eco/source/rtl/sezana_mmse.sv"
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
      "build/eco/source/tests/sezana_mmse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases/",
      "+test=downdate +cases=build/eco/source/tests/cases/",
      "+test=framing +cases=build/eco/source/tests/cases/",
      "+test=reset_backpressure +cases=build/eco/source/tests/cases/",
      "+test=core_reset +cases=build/eco/source/tests/cases/",
      "+test=fabric_reset +cases=build/eco/source/tests/cases/",
      "+test=both_resets +verilator+rand+reset+2 +cases=build/eco/source/tests/cases/",
      "+test=burst +cases=build/eco/source/tests/cases/",
      "+test=saturate +cases=build/eco/source/tests/cases/",
      "+test=registers +cases=build/eco/source/tests/cases/",
      "+test=random +cases=build/eco/source/tests/cases/",
      "+test=wide +cases=build/eco/source/tests/cases/"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/mmse_model.py",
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
