{
  "top": "range_top",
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
    "rtl/engine/fft_engine.sv",
    "rtl/top/range_top.sv",
    "rtl/top/top_ahb_slave.sv",
    "rtl/top/top_bank_port.sv",
    "rtl/top/top_cfg_cross.sv",
    "rtl/top/top_engine_feed.sv",
    "rtl/top/top_fab_settle.sv",
    "rtl/top/top_fabric.sv",
    "rtl/top/top_feed_stage.sv",
    "rtl/top/top_pairing.sv",
    "rtl/top/top_peak_capture.sv",
    "rtl/top/top_reader.sv",
    "rtl/top/top_result_fifo.sv",
    "rtl/top/top_sram_bank.sv",
    "rtl/top/top_sram_window.sv",
    "rtl/top/top_stat_cross.sv",
    "rtl/top/top_win_cross.sv",
    "rtl/top/top_write_row.sv",
    "rtl/top/top_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "range_top_tb",
    "files": [
      "tb/range_top_tb_pkg.sv",
      "tb/range_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=cases",
      "+test=magnitude",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=disable",
      "+test=ahb_protocol",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fft_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/range_top/settings.tcl",
    "sdc": [
      "constraints/range_top_func.sdc"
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
