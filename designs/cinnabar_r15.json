{
  "top": "cinnabar",
  "files": [
    "build/cinnabar_r15/rtl/cinnabar.sv",
    "build/cinnabar_r15/rtl/rlp_bist_collar.sv",
    "build/cinnabar_r15/rtl/rlp_bsr.sv",
    "build/cinnabar_r15/rtl/rlp_butterfly.sv",
    "build/cinnabar_r15/rtl/rlp_butterfly_addsub.sv",
    "build/cinnabar_r15/rtl/rlp_clock_gate.sv",
    "build/cinnabar_r15/rtl/rlp_clock_mux.sv",
    "build/cinnabar_r15/rtl/rlp_cmul.sv",
    "build/cinnabar_r15/rtl/rlp_core.sv",
    "build/cinnabar_r15/rtl/rlp_engine.sv",
    "build/cinnabar_r15/rtl/rlp_engine_address.sv",
    "build/cinnabar_r15/rtl/rlp_engine_bank_ports.sv",
    "build/cinnabar_r15/rtl/rlp_engine_coefficient_ports.sv",
    "build/cinnabar_r15/rtl/rlp_engine_read_crossbar.sv",
    "build/cinnabar_r15/rtl/rlp_engine_sequencer.sv",
    "build/cinnabar_r15/rtl/rlp_line_out.sv",
    "build/cinnabar_r15/rtl/rlp_magnitude.sv",
    "build/cinnabar_r15/rtl/rlp_mbist.sv",
    "build/cinnabar_r15/rtl/rlp_pad_in.sv",
    "build/cinnabar_r15/rtl/rlp_pad_out.sv",
    "build/cinnabar_r15/rtl/rlp_pad_supply.sv",
    "build/cinnabar_r15/rtl/rlp_pad_tri.sv",
    "build/cinnabar_r15/rtl/rlp_regs.sv",
    "build/cinnabar_r15/rtl/rlp_resampler.sv",
    "build/cinnabar_r15/rtl/rlp_reset_sync.sv",
    "build/cinnabar_r15/rtl/rlp_sample_in.sv",
    "build/cinnabar_r15/rtl/rlp_spi.sv",
    "build/cinnabar_r15/rtl/rlp_sram_256x16.sv",
    "build/cinnabar_r15/rtl/rlp_sram_256x32.sv",
    "build/cinnabar_r15/rtl/rlp_sram_512x32.sv",
    "build/cinnabar_r15/rtl/rlp_sram_512x64.sv",
    "build/cinnabar_r15/rtl/rlp_sync.sv",
    "build/cinnabar_r15/rtl/rlp_tap.sv",
    "build/cinnabar_r15/rtl/rlp_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "smp_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cinnabar_tb",
    "files": [
      "build/cinnabar_r15/tb/sample_source.sv",
      "build/cinnabar_r15/tb/spi_master.sv",
      "build/cinnabar_r15/tb/jtag_master.sv",
      "build/cinnabar_r15/tb/line_monitor.sv",
      "build/cinnabar_r15/tb/cinnabar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cinnabar_r15/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=cases",
      "+test=resets",
      "+test=spi",
      "+test=collisions",
      "+test=mbist",
      "+test=jtag",
      "+test=smp_reset",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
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
    "figure": "bench_max_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
