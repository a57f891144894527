{
  "top": "agraffe_isu",
  "files": [
    "build/hold/source/rtl/agraffe_pkg.sv",
    "build/hold/source/rtl/lib/clock_gate.sv",
    "build/hold/source/rtl/lib/clock_mux.sv",
    "build/hold/source/rtl/lib/register_clock_gate.sv",
    "build/hold/source/rtl/lib/sram_1p_512x32.sv",
    "build/hold/source/rtl/lib/sram_1p_64x64.sv",
    "build/hold/source/rtl/lib/sram_2p_256x32.sv",
    "build/hold/source/rtl/lib/sram_2p_512x32.sv",
    "build/hold/source/rtl/lib/synchronizer.sv",
    "build/hold/source/rtl/agraffe_isu.sv",
    "build/hold/source/rtl/aligned_reset.sv",
    "build/hold/source/rtl/canceller_carrier_nco.sv",
    "build/hold/source/rtl/canceller_channel.sv",
    "build/hold/source/rtl/canceller_code_chips.sv",
    "build/hold/source/rtl/canceller_code_nco.sv",
    "build/hold/source/rtl/canceller_complex_multiplier.sv",
    "build/hold/source/rtl/canceller_despreader.sv",
    "build/hold/source/rtl/canceller_loop_filter.sv",
    "build/hold/source/rtl/canceller_registers.sv",
    "build/hold/source/rtl/canceller_sine_table.sv",
    "build/hold/source/rtl/capture.sv",
    "build/hold/source/rtl/capture_lock.sv",
    "build/hold/source/rtl/capture_read.sv",
    "build/hold/source/rtl/capture_registers.sv",
    "build/hold/source/rtl/capture_write.sv",
    "build/hold/source/rtl/clock_controller.sv",
    "build/hold/source/rtl/command_arbiter.sv",
    "build/hold/source/rtl/command_counter.sv",
    "build/hold/source/rtl/command_input.sv",
    "build/hold/source/rtl/command_parser.sv",
    "build/hold/source/rtl/command_registers.sv",
    "build/hold/source/rtl/command_response_queue.sv",
    "build/hold/source/rtl/command_unit.sv",
    "build/hold/source/rtl/excision.sv",
    "build/hold/source/rtl/excision_registers.sv",
    "build/hold/source/rtl/excision_threshold.sv",
    "build/hold/source/rtl/fft.sv",
    "build/hold/source/rtl/fft_butterfly.sv",
    "build/hold/source/rtl/fft_conjugate.sv",
    "build/hold/source/rtl/fft_delay_memory.sv",
    "build/hold/source/rtl/fft_delay_registers.sv",
    "build/hold/source/rtl/fft_rotator.sv",
    "build/hold/source/rtl/fft_saturate.sv",
    "build/hold/source/rtl/fft_stage.sv",
    "build/hold/source/rtl/fft_twiddle_table.sv",
    "build/hold/source/rtl/frame_sequencer.sv",
    "build/hold/source/rtl/output_stage.sv",
    "build/hold/source/rtl/reset_synchronizer.sv",
    "build/hold/source/rtl/spectrum_reorder.sv",
    "build/hold/source/rtl/time_reorder.sv",
    "build/hold/source/rtl/window.sv",
    "build/hold/source/rtl/window_rom.sv"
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
