{
  "top": "capbuf",
  "files": [
    "rtl/lib/capbuf_clock_gate.sv",
    "rtl/lib/capbuf_clock_test_mux.sv",
    "rtl/lib/capbuf_reset_sync.sv",
    "rtl/lib/capbuf_sram_1p.sv",
    "rtl/lib/capbuf_sram_2p.sv",
    "rtl/lib/capbuf_sync.sv",
    "rtl/lib/capbuf_sync_falling.sv",
    "rtl/port/capbuf_port.sv",
    "rtl/port/capbuf_port_crc.sv",
    "rtl/port/capbuf_port_frame.sv",
    "rtl/port/capbuf_port_gmii_input.sv",
    "rtl/port/capbuf_port_gray_to_binary.sv",
    "rtl/port/capbuf_port_head.sv",
    "rtl/port/capbuf_port_match.sv",
    "rtl/port/capbuf_port_mbist.sv",
    "rtl/port/capbuf_port_pack.sv",
    "rtl/port/capbuf_port_queue.sv",
    "rtl/port/capbuf_port_regs.sv",
    "rtl/port/capbuf_port_setting_cross.sv",
    "rtl/port/capbuf_port_stamp.sv",
    "rtl/port/capbuf_port_state.sv",
    "rtl/port/capbuf_port_stream.sv",
    "rtl/port/capbuf_port_toggle_cross.sv",
    "rtl/top/capbuf.sv",
    "rtl/top/capbuf_apb.sv",
    "rtl/top/capbuf_clock_mux.sv",
    "rtl/top/capbuf_mbist.sv",
    "rtl/top/capbuf_mbist_bank.sv",
    "rtl/top/capbuf_memory.sv",
    "rtl/top/capbuf_merge.sv",
    "rtl/top/capbuf_output_fifo.sv",
    "rtl/top/capbuf_perf.sv",
    "rtl/top/capbuf_read_engine.sv",
    "rtl/top/capbuf_record.sv",
    "rtl/top/capbuf_registers.sv",
    "rtl/top/capbuf_time.sv",
    "rtl/top/capbuf_trigger.sv",
    "rtl/top/capbuf_window.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_fast_clk", "period_ns": 8.695,  "target_ns": 8.695},
    {"port": "gmii0_rx_clk", "period_ns": 8.0,    "target_ns": 8.0},
    {"port": "gmii1_rx_clk", "period_ns": 8.0,    "target_ns": 8.0},
    {"port": "gmii2_rx_clk", "period_ns": 8.0,    "target_ns": 8.0},
    {"port": "gmii3_rx_clk", "period_ns": 8.0,    "target_ns": 8.0},
    {"port": "ref_slow_clk", "period_ns": 40.0,   "target_ns": 40.0},
    {"port": "apb_pclk",     "period_ns": 20.0,   "target_ns": 20.0},
    {"port": "scan_clk",     "period_ns": 50.0,   "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "gmii0_rx_rst_n", "active": "low", "sync": false},
    {"port": "gmii1_rx_rst_n", "active": "low", "sync": false},
    {"port": "gmii2_rx_rst_n", "active": "low", "sync": false},
    {"port": "gmii3_rx_rst_n", "active": "low", "sync": false},
    {"port": "apb_presetn",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "capbuf_tb",
    "files": [
      "tb/capbuf_tb_pkg.sv",
      "tb/capbuf_tb_if.sv",
      "tb/capbuf_gmii_driver.sv",
      "tb/capbuf_apb_driver.sv",
      "tb/capbuf_stream_monitor.sv",
      "tb/capbuf_model.sv",
      "tb/capbuf_scoreboard.sv",
      "tb/capbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic +seed=1",
      "+test=fast +seed=1",
      "+test=release +seed=1",
      "+test=depth +seed=1",
      "+test=resets +seed=1",
      "+test=start +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=enable +seed=1",
      "+test=trigger +seed=1",
      "+test=apb +seed=1",
      "+test=select +seed=1",
      "+test=mbist +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/capbuf_model.sv",
  "macros": ["capbuf_port", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/capbuf/config.mk", "sdc": ["constraints/capbuf_gbe.sdc"]},
  "goal": {"figure": "bench_merge_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
