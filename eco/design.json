{
  "top": "peccary_chip",
  "files": [
    "build/peccary_eco1/src/rtl/bottom_tracker.sv",
    "build/peccary_eco1/src/rtl/butterfly.sv",
    "build/peccary_eco1/src/rtl/clock_gate.sv",
    "build/peccary_eco1/src/rtl/clock_mux.sv",
    "build/peccary_eco1/src/rtl/complex_multiplier.sv",
    "build/peccary_eco1/src/rtl/cordic_vectoring.sv",
    "build/peccary_eco1/src/rtl/fft_engine.sv",
    "build/peccary_eco1/src/rtl/lag_lane.sv",
    "build/peccary_eco1/src/rtl/lag_lanes.sv",
    "build/peccary_eco1/src/rtl/mbist.sv",
    "build/peccary_eco1/src/rtl/mbist_collar.sv",
    "build/peccary_eco1/src/rtl/partner_queue.sv",
    "build/peccary_eco1/src/rtl/peccary_chip.sv",
    "build/peccary_eco1/src/rtl/peccary_core.sv",
    "build/peccary_eco1/src/rtl/replica_mult.sv",
    "build/peccary_eco1/src/rtl/reset_sync.sv",
    "build/peccary_eco1/src/rtl/result_tx.sv",
    "build/peccary_eco1/src/rtl/rx_if.sv",
    "build/peccary_eco1/src/rtl/sample_ring.sv",
    "build/peccary_eco1/src/rtl/sequencer.sv",
    "build/peccary_eco1/src/rtl/spi_regs.sv",
    "build/peccary_eco1/src/rtl/spi_slave.sv",
    "build/peccary_eco1/src/rtl/sram_1p_256x64.sv",
    "build/peccary_eco1/src/rtl/sram_1p_512x32.sv",
    "build/peccary_eco1/src/rtl/sram_1p_512x64.sv",
    "build/peccary_eco1/src/rtl/sram_2p_256x32.sv",
    "build/peccary_eco1/src/rtl/sync_2ff.sv",
    "build/peccary_eco1/src/rtl/twiddle_rom.sv"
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
      "build/peccary_eco1/src/tb/peccary_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/peccary_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=datapath",
      "+test=backpressure",
      "+test=spi",
      "+test=resets"
    ],
    "defines": {
      "CASE_ROOT": "\"build/peccary_eco1/src/tests/cases/\""
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/peccary_eco1/src/model/peccary_model.py",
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
