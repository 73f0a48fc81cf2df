{
  "top": "dinant_hcu",
  "files": [
    "rtl/hcu_pkg.sv",
    "rtl/hcu_clock_gate.sv",
    "rtl/hcu_sync.sv",
    "rtl/hcu_reset_sync.sv",
    "rtl/hcu_fp_add.sv",
    "rtl/hcu_fp_mul.sv",
    "rtl/hcu_narrow_square.sv",
    "rtl/hcu_narrow_add.sv",
    "rtl/hcu_narrow_mul.sv",
    "rtl/hcu_narrow_sqrt.sv",
    "rtl/hcu_narrow_magnitude.sv",
    "rtl/hcu_criterion.sv",
    "rtl/hcu_ring_node.sv",
    "rtl/hcu_config_transfer.sv",
    "rtl/hcu_counter_transfer.sv",
    "rtl/hcu_lane_ring.sv",
    "rtl/hcu_record_buffer.sv",
    "rtl/hcu_corrector.sv",
    "rtl/hcu_quantizer.sv",
    "rtl/hcu_output_buffer.sv",
    "rtl/hcu_sram_bank.sv",
    "rtl/hcu_top_ring.sv",
    "rtl/hcu_block_timer.sv",
    "rtl/hcu_walk.sv",
    "rtl/hcu_write_buffer.sv",
    "rtl/hcu_queue.sv",
    "rtl/hcu_lane.sv",
    "rtl/dinant_hcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dinant_hcu_tb",
    "files": [
      "tb/dinant_hcu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=steps",
      "+test=four_insert",
      "+test=stall_end",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring_first",
      "+test=high_levels",
      "+test=one_bank",
      "+test=fill_running",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "hcu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dinant_hcu/config.tcl",
    "sdc": [
      "constraints/dinant_hcu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
