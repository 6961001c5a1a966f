{
  "top": "bp_search",
  "files": [
    "rtl/bp_search_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/cfg_cdc.sv",
    "rtl/block_count_cdc.sv",
    "rtl/id_straps.sv",
    "rtl/ahb_regs.sv",
    "rtl/lb_sram.sv",
    "rtl/pos_queue.sv",
    "rtl/lb_ctrl.sv",
    "rtl/ref_window.sv",
    "rtl/pix_in_buf.sv",
    "rtl/seq_ctrl.sv",
    "rtl/vector_bits.sv",
    "rtl/sad_lane.sv",
    "rtl/best_tree.sv",
    "rtl/best_select.sv",
    "rtl/pair_merge.sv",
    "rtl/dec_out.sv",
    "rtl/search_pipe.sv",
    "rtl/bp_search.sv"
  ],
  "inc": [],
  "defines": [
    "BP_SEARCH_RELEASE=8'h18"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bp_search_tb",
    "files": [
      "tb/bp_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "defines": [
      "EXPECTED_ID=32'h4250_1800"
    ],
    "plusargs": [
      "+test=workload",
      "+test=long_line",
      "+test=frame_change,line_half,rows_half",
      "+test=stalls +seed=1",
      "+test=qp_change",
      "+test=parity",
      "+test=restart,enable_lanes +seed=2",
      "+test=regs,lanes,cfg_lanes,id_regs,error_change +seed=3",
      "+test=powerup,reset_core +seed=4",
      "+test=powerup_slow,reset_fabric +seed=5",
      "+test=reset_both +seed=6",
      "+test=deadline,line_half_enable,line_exact"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bp_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bp_search_compact.cfg",
    "sdc": [
      "constraints/bp_search_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
