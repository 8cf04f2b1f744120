{
  "top": "bpe_lane",
  "files": [
    "rtl/bpe_sync.sv",
    "rtl/bpe_clock_gate.sv",
    "rtl/bpe_sram_256x32.sv",
    "rtl/bpe_sram_256x128.sv",
    "rtl/lane_boxes.sv",
    "rtl/lane_pairs.sv",
    "rtl/lane_query.sv",
    "rtl/lane_sort.sv",
    "rtl/bpe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpe_tb",
    "files": [
      "rtl/bpe_sram_2048x39.sv",
      "rtl/top_rr_arbiter.sv",
      "rtl/top_queue.sv",
      "rtl/top_box_store.sv",
      "rtl/top_cell_table.sv",
      "rtl/top_xbar_slice.sv",
      "rtl/top_xbar.sv",
      "rtl/top_ingest.sv",
      "rtl/top_sort_ctrl.sv",
      "rtl/top_gather.sv",
      "rtl/top_pairs.sv",
      "rtl/top_frame.sv",
      "rtl/top_regs.sv",
      "rtl/top_reg_port.sv",
      "rtl/bpe_top.sv",
      "tb/bpe_tb.sv"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=sizes +seed=3",
      "+test=corners +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=core_reset_access +seed=7",
      "+test=reg_reset_access +seed=8",
      "+test=min_resets +seed=9",
      "+test=stalls +seed=10",
      "+test=corners +seed=11",
      "+test=sizes +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bpe_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpe_lane/config.mk",
    "sdc": [
      "flow/bpe_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
