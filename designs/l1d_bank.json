{
  "top": "l1d_bank",
  "files": [
    "rtl/common/l1d_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_check.sv",
    "rtl/common/sram_data.sv",
    "rtl/common/sram_tag.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/bank/l1d_bank_ecc_pkg.sv",
    "rtl/bank/l1d_bank_check.sv",
    "rtl/bank/l1d_bank_encode.sv",
    "rtl/bank/l1d_bank_sub.sv",
    "rtl/l1d_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/tag/l1d_tag_arbiter.sv",
      "rtl/tag/l1d_tag_castout.sv",
      "rtl/tag/l1d_tag_copy_port.sv",
      "rtl/tag/l1d_tag_dirty.sv",
      "rtl/tag/l1d_tag_fill_port.sv",
      "rtl/tag/l1d_tag_grant.sv",
      "rtl/tag/l1d_tag_line_ctl.sv",
      "rtl/tag/l1d_tag_lookup.sv",
      "rtl/tag/l1d_tag_lru.sv",
      "rtl/tag/l1d_tag_read_pair.sv",
      "rtl/tag/l1d_tag_reload_data.sv",
      "rtl/tag/l1d_tag_req_queue.sv",
      "rtl/tag/l1d_tag_sweep.sv",
      "rtl/tag/l1d_tag_tag_ops.sv",
      "rtl/tag/l1d_tag_victim.sv",
      "rtl/top/l1d_apb_pkg.sv",
      "rtl/top/bypass_queue.sv",
      "rtl/top/l1d_apb_regs.sv",
      "rtl/top/l1d_core_regs.sv",
      "rtl/top/l1d_event_counters.sv",
      "rtl/top/l1d_line_port.sv",
      "rtl/top/l1d_return_pair.sv",
      "rtl/top/l1d_load_port.sv",
      "rtl/top/l1d_store_port.sv",
      "rtl/top/saturating_counter.sv",
      "rtl/top/skid_buffer.sv",
      "rtl/l1d_tag.sv",
      "rtl/l1d.sv",
      "tb/l1d_tb_pkg.sv",
      "tb/l1d_tb_l2.sv",
      "tb/l1d_tb_lsu.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,store_age,lookup_copy,age_order,free_grant +seed=2",
      "+test=stores +seed=3",
      "+test=fills,fill_copies,tag_bits +seed=4",
      "+test=notice,victim_order +seed=5",
      "+test=reload_hits +seed=6",
      "+test=backpressure +seed=7",
      "+test=errors +seed=8",
      "+test=way_disable +seed=11",
      "+test=core_reset,log_reset +seed=10",
      "+test=apb_reset,apb_first +seed=12",
      "+test=models,castout_wait,store_order,upgrade,poison_code +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/l1d_tb_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_bank/config.mk",
    "sdc": [
      "constraints/l1d_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
