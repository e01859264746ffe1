{
  "top": "peccary_chip",
  "files": [
    "rtl/bottom_tracker.sv",
    "rtl/butterfly.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_multiplier.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/fft_engine.sv",
    "rtl/lag_lane.sv",
    "rtl/lag_lanes.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/partner_queue.sv",
    "rtl/peccary_chip.sv",
    "rtl/peccary_core.sv",
    "rtl/replica_mult.sv",
    "rtl/reset_sync.sv",
    "rtl/result_tx.sv",
    "rtl/rx_if.sv",
    "rtl/sample_ring.sv",
    "rtl/sequencer.sv",
    "rtl/set_reset_flop.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "rx_clk",
      "period_ns": 260.4,
      "target_ns": 260.4
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "peccary_tb",
    "files": [
      "tb/peccary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=datapath",
      "+test=backpressure",
      "+test=spi",
      "+test=resets",
      "+test=restarts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/peccary_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
