{
  "top": "swa",
  "files": [
    "build/eco/rtl/swa_coef_pkg.sv",
    "build/eco/rtl/swa.sv",
    "build/eco/rtl/swa_deframer.sv",
    "build/eco/rtl/swa_pointers.sv",
    "build/eco/rtl/swa_line_buffer.sv",
    "build/eco/rtl/swa_fetch.sv",
    "build/eco/rtl/swa_interp.sv",
    "build/eco/rtl/swa_framer.sv",
    "build/eco/rtl/swa_timing_loop.sv",
    "build/eco/rtl/swa_regs.sv",
    "build/eco/rtl/swa_reg_cdc.sv",
    "build/eco/rtl/swa_sync.sv",
    "build/eco/rtl/swa_reset_sync.sv",
    "build/eco/rtl/kit/ihp/swa_sram.sv",
    "build/eco/rtl/kit/ihp/swa_clock_gate.sv",
    "build/eco/rtl/kit/ihp/swa_clock_mux.sv"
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
      "build/eco/tb/swa_reference.sv",
      "build/eco/tb/swa_tb.sv"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/swa_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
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
  }
}
