{
  "top": "fft_engine",
  "files": [
    "rtl/common/rp_pkg.sv",
    "rtl/common/rp_clock_gate.sv",
    "rtl/common/rp_reset_sync.sv",
    "rtl/common/rp_sync2.sv",
    "rtl/engine/eng_bf2i.sv",
    "rtl/engine/eng_bf2ii.sv",
    "rtl/engine/eng_cfg_queue.sv",
    "rtl/engine/eng_delay_reg.sv",
    "rtl/engine/eng_delay_sram.sv",
    "rtl/engine/eng_input.sv",
    "rtl/engine/eng_output.sv",
    "rtl/engine/eng_peak.sv",
    "rtl/engine/eng_sram_delay.sv",
    "rtl/engine/eng_track.sv",
    "rtl/engine/eng_twiddle.sv",
    "rtl/engine/eng_twiddle_rom0.sv",
    "rtl/engine/eng_twiddle_rom1.sv",
    "rtl/engine/eng_twiddle_rom2.sv",
    "rtl/engine/eng_window.sv",
    "rtl/engine/fft_engine.sv"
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
      "tb/fft_engine_tb_pkg.sv",
      "tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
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
  "model": "model/rp_model.py",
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
