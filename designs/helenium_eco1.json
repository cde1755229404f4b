{
  "top": "helenium",
  "files": [
    "build/helenium_eco1/src/rtl/helenium_pkg.sv",
    "build/helenium_eco1/src/rtl/helenium.sv",
    "build/helenium_eco1/src/rtl/helenium_acceptance.sv",
    "build/helenium_eco1/src/rtl/helenium_cfg_regs.sv",
    "build/helenium_eco1/src/rtl/helenium_clock_buffer.sv",
    "build/helenium_eco1/src/rtl/helenium_clock_gate.sv",
    "build/helenium_eco1/src/rtl/helenium_clock_mux.sv",
    "build/helenium_eco1/src/rtl/helenium_clocking.sv",
    "build/helenium_eco1/src/rtl/helenium_combiner.sv",
    "build/helenium_eco1/src/rtl/helenium_combiner_queue.sv",
    "build/helenium_eco1/src/rtl/helenium_combiner_scan.sv",
    "build/helenium_eco1/src/rtl/helenium_databuf.sv",
    "build/helenium_eco1/src/rtl/helenium_databuf_grant.sv",
    "build/helenium_eco1/src/rtl/helenium_databuf_lines.sv",
    "build/helenium_eco1/src/rtl/helenium_databuf_output.sv",
    "build/helenium_eco1/src/rtl/helenium_databuf_port.sv",
    "build/helenium_eco1/src/rtl/helenium_entries.sv",
    "build/helenium_eco1/src/rtl/helenium_entry.sv",
    "build/helenium_eco1/src/rtl/helenium_freelist.sv",
    "build/helenium_eco1/src/rtl/helenium_gate_predict.sv",
    "build/helenium_eco1/src/rtl/helenium_intake.sv",
    "build/helenium_eco1/src/rtl/helenium_pick.sv",
    "build/helenium_eco1/src/rtl/helenium_port.sv",
    "build/helenium_eco1/src/rtl/helenium_port_command_queue.sv",
    "build/helenium_eco1/src/rtl/helenium_port_core_control.sv",
    "build/helenium_eco1/src/rtl/helenium_port_expander.sv",
    "build/helenium_eco1/src/rtl/helenium_port_fifo_pointer.sv",
    "build/helenium_eco1/src/rtl/helenium_port_fifo_read.sv",
    "build/helenium_eco1/src/rtl/helenium_port_fifo_write.sv",
    "build/helenium_eco1/src/rtl/helenium_port_gray_decode.sv",
    "build/helenium_eco1/src/rtl/helenium_port_link_control.sv",
    "build/helenium_eco1/src/rtl/helenium_port_receive.sv",
    "build/helenium_eco1/src/rtl/helenium_port_timeout.sv",
    "build/helenium_eco1/src/rtl/helenium_port_transmit.sv",
    "build/helenium_eco1/src/rtl/helenium_ram_128x64.sv",
    "build/helenium_eco1/src/rtl/helenium_ram_64x64.sv",
    "build/helenium_eco1/src/rtl/helenium_reissue.sv",
    "build/helenium_eco1/src/rtl/helenium_reset_sync.sv",
    "build/helenium_eco1/src/rtl/helenium_response.sv",
    "build/helenium_eco1/src/rtl/helenium_scoreboard.sv",
    "build/helenium_eco1/src/rtl/helenium_snoop_issue.sv",
    "build/helenium_eco1/src/rtl/helenium_sync.sv",
    "build/helenium_eco1/src/rtl/helenium_tick.sv"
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
      "build/helenium_eco1/src/tb/helenium_tb_pkg.sv",
      "build/helenium_eco1/src/tb/helenium_tb_axi.sv",
      "build/helenium_eco1/src/tb/helenium_tb_die.sv",
      "build/helenium_eco1/src/tb/helenium_tb_home.sv",
      "build/helenium_eco1/src/tb/helenium_tb.sv"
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
      "+test=reset_cfg",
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
    "config": "flow/helenium_eco1/config.mk",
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
