{
  "top": "eou_lane",
  "files": [
    "rtl/eou_clock_gate.sv",
    "rtl/eou_fp32_add.sv",
    "rtl/eou_fp32_bf16_mul.sv",
    "rtl/eou_fp32_div.sv",
    "rtl/eou_fp32_sqrt.sv",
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
    "rtl/eou_sram_256x64.sv",
    "rtl/eou_sram_32x46.sv",
    "rtl/eou_weight_update.sv"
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
    "top": "eou_lane_port_tb",
    "files": [
      "tb/eou_tb_pkg.sv",
      "tb/lane/eou_lane_port_bench.sv",
      "tb/lane/eou_lane_port_tb.sv"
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
      "+test=random +seed=2",
      "+test=precision +seed=1",
      "+test=recurring +seed=1",
      "+test=flush +seed=1",
      "+test=core_reset +seed=1",
      "+test=stress +seed=1",
      "+test=bunched +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eou_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/eou_lane_900_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
