{
  "top": "agraffe_isu",
  "files": [
    "rtl/agraffe_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/register_clock_gate.sv",
    "rtl/lib/sram_1p_512x32.sv",
    "rtl/lib/sram_1p_64x64.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/agraffe_isu.sv",
    "rtl/aligned_reset.sv",
    "rtl/canceller_carrier_nco.sv",
    "rtl/canceller_channel.sv",
    "rtl/canceller_code_chips.sv",
    "rtl/canceller_code_nco.sv",
    "rtl/canceller_complex_multiplier.sv",
    "rtl/canceller_despreader.sv",
    "rtl/canceller_loop_filter.sv",
    "rtl/canceller_registers.sv",
    "rtl/canceller_sine_table.sv",
    "rtl/capture.sv",
    "rtl/capture_lock.sv",
    "rtl/capture_read.sv",
    "rtl/capture_registers.sv",
    "rtl/capture_write.sv",
    "rtl/clock_controller.sv",
    "rtl/command_arbiter.sv",
    "rtl/command_counter.sv",
    "rtl/command_input.sv",
    "rtl/command_parser.sv",
    "rtl/command_registers.sv",
    "rtl/command_response_queue.sv",
    "rtl/command_unit.sv",
    "rtl/excision.sv",
    "rtl/excision_registers.sv",
    "rtl/excision_threshold.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_conjugate.sv",
    "rtl/fft_delay_memory.sv",
    "rtl/fft_delay_registers.sv",
    "rtl/fft_rotator.sv",
    "rtl/fft_saturate.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/frame_sequencer.sv",
    "rtl/output_stage.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/spectrum_reorder.sv",
    "rtl/time_reorder.sv",
    "rtl/window.sv",
    "rtl/window_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_adc",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_shift",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agraffe_isu_tb",
    "files": [
      "tb/agraffe_tb_pkg.sv",
      "tb/agraffe_isu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=excision",
      "+test=tracking",
      "+test=tone_in_band",
      "+test=lock_rising",
      "+test=lock_falling",
      "+test=adc_reset",
      "+test=dsp_reset",
      "+test=errors",
      "+test=aiding",
      "+test=excision_hold",
      "+test=fft_saturation"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agraffe/top.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
