{
  "top": "dmtrx",
  "files": [
    "rtl/kk_coefficients.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/mem_rf2p.sv",
    "rtl/mem_sp256x32.sv",
    "rtl/afe_capture.sv",
    "rtl/fft512.sv",
    "rtl/fft_adder.sv",
    "rtl/fft_booth_digits.sv",
    "rtl/fft_booth_row.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_carry_save.sv",
    "rtl/fft_product_sum.sv",
    "rtl/fft_rotator.sv",
    "rtl/fft_rotator_w8.sv",
    "rtl/fft_saturate.sv",
    "rtl/fft_stage_memory.sv",
    "rtl/fft_stage_register.sv",
    "rtl/fft_twiddle.sv",
    "rtl/gearbox.sv",
    "rtl/kk_carry_save.sv",
    "rtl/kk_cordic.sv",
    "rtl/kk_cordic_stage.sv",
    "rtl/kk_frontend.sv",
    "rtl/kk_hilbert.sv",
    "rtl/loading_engine.sv",
    "rtl/loading_exp2.sv",
    "rtl/oam_fifo_read.sv",
    "rtl/oam_fifo_write.sv",
    "rtl/oam_link.sv",
    "rtl/packer.sv",
    "rtl/reg_bank.sv",
    "rtl/reg_port.sv",
    "rtl/tone_access.sv",
    "rtl/tone_adder.sv",
    "rtl/tone_compressor.sv",
    "rtl/tone_control.sv",
    "rtl/tone_demapper.sv",
    "rtl/tone_equalizer.sv",
    "rtl/tone_init.sv",
    "rtl/tone_leading_one.sv",
    "rtl/tone_lms.sv",
    "rtl/tone_log2_fraction.sv",
    "rtl/tone_partial_products.sv",
    "rtl/tone_processor.sv",
    "rtl/tone_snr.sv",
    "rtl/dmtrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_afe",
      "period_ns": 7.1112,
      "target_ns": 7.1112
    },
    {
      "port": "clk_oam",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_oam_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmtrx_tb",
    "files": [
      "tb/dmtrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=crossing_resets",
      "+test=swap_deadline",
      "+test=engine",
      "+test=notch",
      "+test=snapshot_start",
      "+test=tap_write",
      "+test=registers",
      "+test=training",
      "+test=loading",
      "+test=capture_clocking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmtrx.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmtrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
