{
  "top": "nfu",
  "files": [
    "build/nfu_rev2/src/rtl/nfu_pkg.sv",
    "build/nfu_rev2/src/rtl/adder_prefix.sv",
    "build/nfu_rev2/src/rtl/butterfly.sv",
    "build/nfu_rev2/src/rtl/cfg_bridge_cfg.sv",
    "build/nfu_rev2/src/rtl/cfg_bridge_core.sv",
    "build/nfu_rev2/src/rtl/clock_gate.sv",
    "build/nfu_rev2/src/rtl/csa_3to2.sv",
    "build/nfu_rev2/src/rtl/lift.sv",
    "build/nfu_rev2/src/rtl/load_path.sv",
    "build/nfu_rev2/src/rtl/mont_mul.sv",
    "build/nfu_rev2/src/rtl/mont_reduce.sv",
    "build/nfu_rev2/src/rtl/multiplier_16x16.sv",
    "build/nfu_rev2/src/rtl/nfu.sv",
    "build/nfu_rev2/src/rtl/ntt_engine.sv",
    "build/nfu_rev2/src/rtl/ntt_lane.sv",
    "build/nfu_rev2/src/rtl/output_adder.sv",
    "build/nfu_rev2/src/rtl/pass_through.sv",
    "build/nfu_rev2/src/rtl/random_input.sv",
    "build/nfu_rev2/src/rtl/regs.sv",
    "build/nfu_rev2/src/rtl/reset_sync.sv",
    "build/nfu_rev2/src/rtl/sampler.sv",
    "build/nfu_rev2/src/rtl/sampler_lane.sv",
    "build/nfu_rev2/src/rtl/sequencer.sv",
    "build/nfu_rev2/src/rtl/sram_1r1w_128x64.sv",
    "build/nfu_rev2/src/rtl/sram_sp_128x64.sv",
    "build/nfu_rev2/src/rtl/stream_in.sv",
    "build/nfu_rev2/src/rtl/stream_out.sv",
    "build/nfu_rev2/src/rtl/stream_path.sv",
    "build/nfu_rev2/src/rtl/sync_2ff.sv",
    "build/nfu_rev2/src/rtl/twiddle_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nfu_tb",
    "files": [
      "build/nfu_rev2/src/tb/nfu_bench_pkg.sv",
      "build/nfu_rev2/src/tb/nfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=stress +seed=1",
      "+test=resets +seed=2",
      "+test=realign +seed=3",
      "+test=quarter",
      "+test=idle",
      "+test=index_lock",
      "+test=passthrough"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nfu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "row_pass_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
