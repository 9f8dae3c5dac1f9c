{
  "top": "kmb_top",
  "files": [
    "rtl/kmb_pkg.sv",
    "rtl/kmb_join_pkg.sv",
    "rtl/kmb_bcast.sv",
    "rtl/kmb_bcast_stage.sv",
    "rtl/kmb_clock_gate.sv",
    "rtl/kmb_egress.sv",
    "rtl/kmb_egress_slice.sv",
    "rtl/kmb_front.sv",
    "rtl/kmb_ingest.sv",
    "rtl/kmb_join.sv",
    "rtl/kmb_join_compact.sv",
    "rtl/kmb_join_ctrl.sv",
    "rtl/kmb_join_decode.sv",
    "rtl/kmb_join_fifo.sv",
    "rtl/kmb_join_list.sv",
    "rtl/kmb_join_match.sv",
    "rtl/kmb_join_prefetch.sv",
    "rtl/kmb_join_stream.sv",
    "rtl/kmb_join_window.sv",
    "rtl/kmb_merge.sv",
    "rtl/kmb_merge_fifo.sv",
    "rtl/kmb_merge_node.sv",
    "rtl/kmb_merge_reader.sv",
    "rtl/kmb_regs.sv",
    "rtl/kmb_reset_sync.sv",
    "rtl/kmb_revb_tie.sv",
    "rtl/kmb_run_bank.sv",
    "rtl/kmb_run_sort.sv",
    "rtl/kmb_sram_256x128.sv",
    "rtl/kmb_status.sv",
    "rtl/kmb_sync.sv",
    "rtl/kmb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "sync": true
    }
  ],
  "bench": {
    "top": "kmb_tb",
    "files": [
      "model/kmb_model_pkg.sv",
      "tb/kmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=toggle",
      "+test=short",
      "+test=edges",
      "+test=sparse",
      "+test=repeat",
      "+test=slab",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=halt_core_reset,empty_stall,chunk_count"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kmb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "kmb_join"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kmb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
