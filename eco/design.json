{
  "top": "bp_search",
  "files": [
    "build/bp_search_id/src/rtl/bp_search_pkg.sv",
    "build/bp_search_id/src/rtl/sync_2ff.sv",
    "build/bp_search_id/src/rtl/clk_gate.sv",
    "build/bp_search_id/src/rtl/cfg_cdc.sv",
    "build/bp_search_id/src/rtl/block_count_cdc.sv",
    "build/bp_search_id/src/rtl/ahb_regs.sv",
    "build/bp_search_id/src/rtl/lb_sram.sv",
    "build/bp_search_id/src/rtl/pos_queue.sv",
    "build/bp_search_id/src/rtl/lb_ctrl.sv",
    "build/bp_search_id/src/rtl/ref_window.sv",
    "build/bp_search_id/src/rtl/pix_in_buf.sv",
    "build/bp_search_id/src/rtl/seq_ctrl.sv",
    "build/bp_search_id/src/rtl/vector_bits.sv",
    "build/bp_search_id/src/rtl/sad_lane.sv",
    "build/bp_search_id/src/rtl/best_tree.sv",
    "build/bp_search_id/src/rtl/best_select.sv",
    "build/bp_search_id/src/rtl/pair_merge.sv",
    "build/bp_search_id/src/rtl/dec_out.sv",
    "build/bp_search_id/src/rtl/search_pipe.sv",
    "build/bp_search_id/src/rtl/bp_search.sv"
  ],
  "inc": [],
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
      "build/bp_search_id/src/tb/bp_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_line",
      "+test=frame_change,line_half",
      "+test=stalls +seed=1",
      "+test=qp_change",
      "+test=parity",
      "+test=restart,enable_lanes +seed=2",
      "+test=regs,lanes,cfg_lanes,id_regs,error_change +seed=3",
      "+test=powerup,reset_core +seed=4",
      "+test=powerup_slow,reset_fabric +seed=5",
      "+test=reset_both +seed=6",
      "+test=deadline,line_half_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bp_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bp_search.cfg",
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
