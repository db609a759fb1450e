{
  "top": "nanyuki_chip",
  "files": [
    "rtl/nanyuki_pkg.sv",
    "rtl/ambiguity_engine.sv",
    "rtl/ambiguity_engine_product.sv",
    "rtl/ambiguity_engine_weight.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dump_store.sv",
    "rtl/epoch_timer.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_port.sv",
    "rtl/nanyuki_chip.sv",
    "rtl/nanyuki_correlator.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/slave_loop.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv"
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
      "tb/frontend_source.sv",
      "tb/pad_monitor.sv",
      "tb/nanyuki_tb.sv"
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