{
  "top": "vireo_rpu_p512",
  "files": [
    "rtl/fft_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_counter.sv",
    "rtl/config_decoder.sv",
    "rtl/config_port.sv",
    "rtl/config_registers.sv",
    "rtl/config_unit.sv",
    "rtl/divider.sv",
    "rtl/farrow.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_stage_sram1p.sv",
    "rtl/fft_stage_sram2p.sv",
    "rtl/fft_twiddle_multiply.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_w8_multiply.sv",
    "rtl/pair.sv",
    "rtl/peak.sv",
    "rtl/peak_divider.sv",
    "rtl/peak_list.sv",
    "rtl/point_queue.sv",
    "rtl/power.sv",
    "rtl/power_flag_fifo.sv",
    "rtl/report.sv",
    "rtl/report_queue.sv",
    "rtl/resampler.sv",
    "rtl/resampler_delay.sv",
    "rtl/resampler_window.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/tracker.sv",
    "rtl/tracker_detector.sv",
    "rtl/tracker_loop.sv",
    "rtl/tracker_nco.sv",
    "rtl/vireo_rpu_p512.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vireo_rpu_tb",
    "files": [
      "tb/vireo_rpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/p512"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=stalls",
      "+case=bins",
      "+case=corrections",
      "+case=fft_stalls",
      "+case=runbit",
      "+case=phase_step",
      "+case=short_sweep",
      "+case=reset",
      "+case=reset_min",
      "+case=tables +report_ready=wait",
      "+case=report_full"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "VIREO_P512"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vireo_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": 1200
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
