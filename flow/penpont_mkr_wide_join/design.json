{
  "top": "penpont_mkr",
  "files": [
    "build/penpont_mkr_wide_join/src/rtl/mkr_align.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_align_reader.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_clock_gate.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_event_link.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_butterfly.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_delay.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_dot_product.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_memory_loop.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_multiplier.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_start_delay.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_twiddle_count.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_fft_twiddle_rom.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_input.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_record.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_regs.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_reset_sync.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_rf_clocking.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_sram_2p.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_sram_sp.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_sync.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_trace.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_trace_cordic.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_trace_level.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_window.sv",
    "build/penpont_mkr_wide_join/src/rtl/mkr_window_product.sv",
    "build/penpont_mkr_wide_join/src/rtl/penpont_mkr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rf",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_acq",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_dig",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_rf_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dig_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "penpont_mkr_tb",
    "files": [
      "build/penpont_mkr_wide_join/src/tb/penpont_mkr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/penpont_mkr_wide_join/src/tests/cases"
    ],
    "seconds": 90,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=reset_each +seed=3",
      "+test=reset_all +seed=4",
      "+test=channel +seed=5",
      "+test=tables +seed=6",
      "+test=backpressure +seed=7",
      "+test=events +seed=8",
      "+test=fullscale +seed=9",
      "+test=reconfig +seed=10",
      "+test=stream_break +seed=11",
      "+test=edge +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/penpont_mkr_wide_join/src/model/penpont_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/penpont_mkr_wide_join/setup.tcl",
    "sdc": [
      "constraints/penpont_mkr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
