{
  "top": "tlb_cluster",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/slice_l2_bank.sv",
    "rtl/slice_page_compare.sv",
    "rtl/slice_first_one.sv",
    "rtl/slice_encode.sv",
    "rtl/slice_request.sv",
    "rtl/slice_utlb_tags.sv",
    "rtl/slice_utlb_data.sv",
    "rtl/slice_pa_buffer.sv",
    "rtl/slice_fill_receive.sv",
    "rtl/slice_pending_table.sv",
    "rtl/slice_miss_port.sv",
    "rtl/slice_wake.sv",
    "rtl/slice_inval_drain.sv",
    "rtl/tlb_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/cluster_round_robin.sv",
    "rtl/cluster_bank_arbiter.sv",
    "rtl/cluster_inval_cover.sv",
    "rtl/cluster_collect_queue.sv",
    "rtl/cluster_collector.sv",
    "rtl/cluster_walk_queue.sv",
    "rtl/cluster_fault_buffer.sv",
    "rtl/cluster_broadcast.sv",
    "rtl/cluster_inval_control.sv",
    "rtl/cluster_counters.sv",
    "rtl/cluster_csr_core.sv",
    "rtl/cluster_csr_reg.sv",
    "rtl/tlb_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlb_cluster_tb",
    "files": [
      "model/tlb_ref_pkg.sv",
      "tb/tlb_bench_pkg.sv",
      "tb/walker_model.sv",
      "tb/fault_handler_model.sv",
      "tb/register_master.sv",
      "tb/tlb_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_merge",
      "+test=crossbar",
      "+test=backpressure",
      "+test=install_race",
      "+test=faults",
      "+test=inval",
      "+test=inval_scope3",
      "+test=inval_stream",
      "+test=csr",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlb_ref_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram7_256x34",
    "fakeram_256x64",
    "tlb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlb_cluster/config.mk",
    "sdc": [
      "constraints/tlb_cluster.func.sdc"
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