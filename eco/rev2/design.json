{
  "top": "hazel_atc",
  "files": [
    "build/rev2/rtl/common/atc_pkg.sv",
    "build/rev2/rtl/common/bit_sync.sv",
    "build/rev2/rtl/common/clock_gate.sv",
    "build/rev2/rtl/common/reset_sync.sv",
    "build/rev2/rtl/common/sram_256x34.sv",
    "build/rev2/rtl/common/sram_256x64.sv",
    "build/rev2/rtl/slice/atc_slice_pkg.sv",
    "build/rev2/rtl/slice/atc_slice.sv",
    "build/rev2/rtl/slice/data_array.sv",
    "build/rev2/rtl/slice/data_select.sv",
    "build/rev2/rtl/slice/first_one.sv",
    "build/rev2/rtl/slice/install_prep.sv",
    "build/rev2/rtl/slice/inval_walker.sv",
    "build/rev2/rtl/slice/lookup_queue.sv",
    "build/rev2/rtl/slice/miss_tracker.sv",
    "build/rev2/rtl/slice/plru.sv",
    "build/rev2/rtl/slice/prefix_or.sv",
    "build/rev2/rtl/slice/response_out.sv",
    "build/rev2/rtl/slice/rr_arbiter.sv",
    "build/rev2/rtl/slice/secded_decode.sv",
    "build/rev2/rtl/slice/secded_encode.sv",
    "build/rev2/rtl/slice/slice_arb.sv",
    "build/rev2/rtl/slice/tag_array.sv",
    "build/rev2/rtl/slice/tag_match.sv",
    "build/rev2/rtl/slice/valid_bits.sv",
    "build/rev2/rtl/slice/waiter_pool.sv",
    "build/rev2/rtl/top/apb_regs.sv",
    "build/rev2/rtl/top/dma_port.sv",
    "build/rev2/rtl/top/hazel_atc.sv",
    "build/rev2/rtl/top/inflight_ctr.sv",
    "build/rev2/rtl/top/inval_ctrl.sv",
    "build/rev2/rtl/top/req_router.sv",
    "build/rev2/rtl/top/rsp_merge.sv",
    "build/rev2/rtl/top/spine_fifo.sv",
    "build/rev2/rtl/top/spine_stage.sv",
    "build/rev2/rtl/top/tdisp_table.sv",
    "build/rev2/rtl/top/walk_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hazel_atc_tb",
    "files": [
      "build/rev2/tb/atc_ref_model.sv",
      "build/rev2/tb/atc_scoreboard.sv",
      "build/rev2/tb/hazel_atc_tb.sv"
    ],
    "inc": [
      "build/rev2/tb"
    ],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=ecc",
      "+test=invalidation +done_together",
      "+test=held +limits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=random +seed=1 +seed_count=2",
      "+test=inval_models"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/rev2/tb/atc_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "atc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_top.mk",
    "sdc": [
      "constraints/hazel_atc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
