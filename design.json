{
  "top": "mee_slice",
  "files": [
    "rtl/mee_pkg.sv",
    "rtl/aes_key_back.sv",
    "rtl/aes_key_front.sv",
    "rtl/aes_lane.sv",
    "rtl/aes_round_back.sv",
    "rtl/aes_round_front.sv",
    "rtl/aes_sbox_front.sv",
    "rtl/apb_cdc.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/dispatch.sv",
    "rtl/find_first.sv",
    "rtl/gf64_multiply.sv",
    "rtl/host_if.sv",
    "rtl/key_table.sv",
    "rtl/lane_unload.sv",
    "rtl/mee_slice.sv",
    "rtl/mem_if.sv",
    "rtl/port_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_pick.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/staging.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_store.sv",
    "rtl/tag_unit.sv",
    "rtl/tracker.sv",
    "rtl/tweak_file.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mee_slice_tb",
    "files": [
      "model/mee_ref_pkg.sv",
      "tb/mee_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=poison",
      "+test=apb",
      "+test=resets",
      "+test=idle",
      "+test=backpressure",
      "+test=beatgap",
      "+test=fairness",
      "+test=heldreads"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mee_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mee_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
