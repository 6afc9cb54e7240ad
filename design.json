{
  "top": "hazel_atc",
  "files": [
    "rtl/common/atc_pkg.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/slice/atc_slice_pkg.sv",
    "rtl/slice/atc_slice.sv",
    "rtl/slice/data_array.sv",
    "rtl/slice/data_select.sv",
    "rtl/slice/first_one.sv",
    "rtl/slice/install_prep.sv",
    "rtl/slice/inval_walker.sv",
    "rtl/slice/lookup_queue.sv",
    "rtl/slice/miss_tracker.sv",
    "rtl/slice/plru.sv",
    "rtl/slice/prefix_or.sv",
    "rtl/slice/response_out.sv",
    "rtl/slice/rr_arbiter.sv",
    "rtl/slice/secded_decode.sv",
    "rtl/slice/secded_encode.sv",
    "rtl/slice/slice_arb.sv",
    "rtl/slice/tag_array.sv",
    "rtl/slice/tag_match.sv",
    "rtl/slice/valid_bits.sv",
    "rtl/slice/waiter_pool.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/dma_port.sv",
    "rtl/top/hazel_atc.sv",
    "rtl/top/inflight_ctr.sv",
    "rtl/top/inval_ctrl.sv",
    "rtl/top/req_router.sv",
    "rtl/top/rsp_merge.sv",
    "rtl/top/spine_fifo.sv",
    "rtl/top/spine_stage.sv",
    "rtl/top/tdisp_table.sv",
    "rtl/top/walk_arb.sv"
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
      "tb/atc_ref_model.sv",
      "tb/atc_scoreboard.sv",
      "tb/hazel_atc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=ecc",
      "+test=invalidation",
      "+test=held",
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
  "model": "tb/atc_ref_model.sv",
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