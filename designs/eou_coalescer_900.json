{
  "top": "eou_coalescer",
  "files": [
    "rtl/eou_bf16_square.sv",
    "rtl/eou_clock_gate.sv",
    "rtl/eou_coalescer.sv",
    "rtl/eou_coalescer_hint.sv",
    "rtl/eou_coalescer_input.sv",
    "rtl/eou_coalescer_issue.sv",
    "rtl/eou_coalescer_link.sv",
    "rtl/eou_coalescer_merge.sv",
    "rtl/eou_coalescer_round.sv",
    "rtl/eou_coalescer_slots.sv",
    "rtl/eou_coalescer_staging.sv",
    "rtl/eou_coalescer_sumsq.sv",
    "rtl/eou_fp32_add.sv",
    "rtl/eou_regfile_64x64.sv",
    "rtl/eou_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eou_tb",
    "files": [
      "rtl/eou.sv",
      "rtl/eou_axi_read.sv",
      "rtl/eou_axi_write.sv",
      "rtl/eou_clock_root.sv",
      "rtl/eou_counters.sv",
      "rtl/eou_fp32_bf16_mul.sv",
      "rtl/eou_fp32_div.sv",
      "rtl/eou_fp32_sqrt.sv",
      "rtl/eou_grad_slice.sv",
      "rtl/eou_lane.sv",
      "rtl/eou_lane_accumulators.sv",
      "rtl/eou_lane_banks.sv",
      "rtl/eou_lane_evict.sv",
      "rtl/eou_lane_fetch.sv",
      "rtl/eou_lane_fill.sv",
      "rtl/eou_lane_flush.sv",
      "rtl/eou_lane_hint_queue.sv",
      "rtl/eou_lane_row_buffer.sv",
      "rtl/eou_lane_row_sequencer.sv",
      "rtl/eou_lane_step.sv",
      "rtl/eou_lane_tags.sv",
      "rtl/eou_lane_update.sv",
      "rtl/eou_lane_writeback_table.sv",
      "rtl/eou_link_stage.sv",
      "rtl/eou_regs.sv",
      "rtl/eou_regs_core.sv",
      "rtl/eou_request_stage.sv",
      "rtl/eou_reset_sync.sv",
      "rtl/eou_reset_sync_clocked.sv",
      "rtl/eou_round_robin.sv",
      "rtl/eou_skid_queue.sv",
      "rtl/eou_sram_32x46.sv",
      "rtl/eou_weight_update.sv",
      "tb/eou_tb_pkg.sv",
      "tb/eou_tb_memory.sv",
      "tb/eou_tb_axi_monitor.sv",
      "tb/eou_tb_axil_master.sv",
      "tb/eou_tb_source.sv",
      "tb/eou_tb_bench.sv",
      "tb/eou_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arith_vectors.hex",
      "tests/cases/cache_cases.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=duplicates +seed=1",
      "+test=recurring +seed=1",
      "+test=flush +seed=1",
      "+test=core_reset +seed=1",
      "+test=control_reset +seed=1",
      "+test=counters +seed=1",
      "+test=registers +seed=1",
      "+test=errors +seed=1",
      "+test=precision +seed=1",
      "+test=stress +seed=1"
    ],
    "instance": "dut.u_coalescer"
  },
  "spec": "doc/interface.rst",
  "model": "model/eou_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/eou_coalescer_900_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
