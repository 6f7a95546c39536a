{
  "top": "fft_engine",
  "files": [
    "build/eco2/tree/rtl/common/rp_pkg.sv",
    "build/eco2/tree/rtl/common/rp_clock_gate.sv",
    "build/eco2/tree/rtl/common/rp_reset_sync.sv",
    "build/eco2/tree/rtl/common/rp_sync2.sv",
    "build/eco2/tree/rtl/engine/eng_bf2i.sv",
    "build/eco2/tree/rtl/engine/eng_bf2ii.sv",
    "build/eco2/tree/rtl/engine/eng_cfg_queue.sv",
    "build/eco2/tree/rtl/engine/eng_delay_reg.sv",
    "build/eco2/tree/rtl/engine/eng_delay_sram.sv",
    "build/eco2/tree/rtl/engine/eng_input.sv",
    "build/eco2/tree/rtl/engine/eng_output.sv",
    "build/eco2/tree/rtl/engine/eng_peak.sv",
    "build/eco2/tree/rtl/engine/eng_sram_delay.sv",
    "build/eco2/tree/rtl/engine/eng_track.sv",
    "build/eco2/tree/rtl/engine/eng_twiddle.sv",
    "build/eco2/tree/rtl/engine/eng_twiddle_rom0.sv",
    "build/eco2/tree/rtl/engine/eng_twiddle_rom1.sv",
    "build/eco2/tree/rtl/engine/eng_twiddle_rom2.sv",
    "build/eco2/tree/rtl/engine/eng_window.sv",
    "build/eco2/tree/rtl/engine/fft_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fft_engine_tb",
    "files": [
      "build/eco2/tree/tb/fft_engine_tb_pkg.sv",
      "build/eco2/tree/tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/symmetric_cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=config",
      "+test=latency",
      "+test=reset",
      "+test=rounding",
      "+test=test_mode",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/tree/model/rp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fft_engine/settings.tcl",
    "sdc": [
      "constraints/fft_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
