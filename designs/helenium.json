{
  "top": "helenium",
  "files": [
    "rtl/helenium_pkg.sv",
    "rtl/helenium.sv",
    "rtl/helenium_acceptance.sv",
    "rtl/helenium_cfg_regs.sv",
    "rtl/helenium_clock_buffer.sv",
    "rtl/helenium_clock_gate.sv",
    "rtl/helenium_clock_mux.sv",
    "rtl/helenium_clocking.sv",
    "rtl/helenium_combiner.sv",
    "rtl/helenium_combiner_queue.sv",
    "rtl/helenium_combiner_scan.sv",
    "rtl/helenium_databuf.sv",
    "rtl/helenium_databuf_grant.sv",
    "rtl/helenium_databuf_lines.sv",
    "rtl/helenium_databuf_output.sv",
    "rtl/helenium_databuf_port.sv",
    "rtl/helenium_entries.sv",
    "rtl/helenium_entry.sv",
    "rtl/helenium_freelist.sv",
    "rtl/helenium_gate_predict.sv",
    "rtl/helenium_intake.sv",
    "rtl/helenium_pick.sv",
    "rtl/helenium_port.sv",
    "rtl/helenium_port_command_queue.sv",
    "rtl/helenium_port_core_control.sv",
    "rtl/helenium_port_expander.sv",
    "rtl/helenium_port_fifo_pointer.sv",
    "rtl/helenium_port_fifo_read.sv",
    "rtl/helenium_port_fifo_write.sv",
    "rtl/helenium_port_gray_decode.sv",
    "rtl/helenium_port_link_control.sv",
    "rtl/helenium_port_receive.sv",
    "rtl/helenium_port_timeout.sv",
    "rtl/helenium_port_transmit.sv",
    "rtl/helenium_ram_128x64.sv",
    "rtl/helenium_ram_64x64.sv",
    "rtl/helenium_reissue.sv",
    "rtl/helenium_reset_sync.sv",
    "rtl/helenium_response.sv",
    "rtl/helenium_scoreboard.sv",
    "rtl/helenium_snoop_issue.sv",
    "rtl/helenium_sync.sv",
    "rtl/helenium_tick.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "helenium_tb",
    "files": [
      "tb/helenium_tb_pkg.sv",
      "tb/helenium_tb_axi.sv",
      "tb/helenium_tb_die.sv",
      "tb/helenium_tb_home.sv",
      "tb/helenium_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reissue",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_cfg +verilator+rand+reset+1",
      "+test=backpressure",
      "+test=config",
      "+test=reuse_after_error",
      "+test=reset_during_ack_storm",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "helenium_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/helenium/config.mk",
    "sdc": [
      "constraints/helenium.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
