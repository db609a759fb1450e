{
  "top": "nanyuki_chip",
  "files": [
    "build/eco/rtl/nanyuki_pkg.sv",
    "build/eco/rtl/ambiguity_engine.sv",
    "build/eco/rtl/ambiguity_engine_product.sv",
    "build/eco/rtl/ambiguity_engine_weight.sv",
    "build/eco/rtl/clock_buffer.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/dump_store.sv",
    "build/eco/rtl/epoch_timer.sv",
    "build/eco/rtl/mbist_controller.sv",
    "build/eco/rtl/mbist_port.sv",
    "build/eco/rtl/nanyuki_chip.sv",
    "build/eco/rtl/nanyuki_correlator.sv",
    "build/eco/rtl/pad_in.sv",
    "build/eco/rtl/pad_iovdd.sv",
    "build/eco/rtl/pad_iovss.sv",
    "build/eco/rtl/pad_out.sv",
    "build/eco/rtl/pad_vdd.sv",
    "build/eco/rtl/pad_vss.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sample_capture.sv",
    "build/eco/rtl/slave_loop.sv",
    "build/eco/rtl/spi_slave.sv",
    "build/eco/rtl/sram_1p_1024x32.sv",
    "build/eco/rtl/sram_1p_256x64.sv",
    "build/eco/rtl/sram_1p_512x64.sv",
    "build/eco/rtl/sram_2p_1024x32.sv",
    "build/eco/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "spi_sclk",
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
    "top": "nanyuki_tb",
    "files": [
      "build/eco/tb/frontend_source.sv",
      "build/eco/tb/pad_monitor.sv",
      "build/eco/tb/nanyuki_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=engine",
      "+test=spi",
      "+test=reset",
      "+test=loop",
      "+test=mbist",
      "+test=mbist_fault +stuck_table_bit=13",
      "+test=mbist_fault +stuck_table_bit=30 +stuck_table_value=0 +stuck_table_addr=3ff",
      "+test=mbist_fault +coupling_table_bit=5",
      "+test=scan",
      "+test=correlator",
      "+test=requests"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nanyuki_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nanyuki_correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "constraints/chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}