{
  "top": "swa",
  "files": [
    "rtl/swa_coef_pkg.sv",
    "rtl/swa.sv",
    "rtl/swa_deframer.sv",
    "rtl/swa_pointers.sv",
    "rtl/swa_line_buffer.sv",
    "rtl/swa_fetch.sv",
    "rtl/swa_interp.sv",
    "rtl/swa_framer.sv",
    "rtl/swa_timing_loop.sv",
    "rtl/swa_regs.sv",
    "rtl/swa_reg_cdc.sv",
    "rtl/swa_sync.sv",
    "rtl/swa_reset_sync.sv",
    "rtl/kit/ihp/swa_sram.sv",
    "rtl/kit/ihp/swa_clock_gate.sv",
    "rtl/kit/ihp/swa_clock_mux.sv",
    "rtl/kit/ihp/swa_revision.sv",
    "rtl/kit/ihp/swa_spare_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.58,
      "target_ns": 12.58
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "swa_tb",
    "files": [
      "tb/swa_reference.sv",
      "tb/swa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bounds",
      "+test=loop_common",
      "+test=loop_single",
      "+test=windup",
      "+test=slot_change",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=early_tick",
      "+test=registers",
      "+test=te_port",
      "+test=tick_midframe"
    ],
    "defines": [
      "SWA_DEPTH=256"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/swa_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/swa.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "SWA_DEPTH=256"
  ]
}
