module helenium_port #(
  parameter int ENTRIES = helenium_pkg::ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_en,
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic         snp_reissue,
  input  logic [6:0]   snp_entry,
  input  logic [1:0]   snp_gen,
  input  logic [2:0]   snp_type,
  input  logic [45:0]  snp_addr,
  input  logic [63:0]  snp_cores,
  output logic         ack_valid,
  output logic [6:0]   ack_entry,
  output logic [1:0]   ack_gen,
  output logic [63:0]  ack_cores,
  output logic [5:0]   ack_owner,
  output logic [1:0]   ack_state,
  output logic         ack_data,
  output logic         ack_lnk_rst,
  input  logic         ack_hold,
  output logic         dat_req,
  input  logic         dat_gnt,
  output logic         dat_valid,
  output logic         dat_last,
  output logic [255:0] dat_data,
  output logic         rty_valid,
  input  logic         rty_ready,
  output logic [6:0]   rty_entry,
  input  logic         rty_clr,
  input  logic [6:0]   rty_clr_entry,
  input  logic [15:0]  cfg_timeout,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  output logic         rx_rst_req
);

  logic              core_clock;
  logic              link_clock;
  logic              core_reset;
  logic              link_reset;
  logic              core_pointer_reset;
  logic              reset_wake;
  logic              link_run;
  logic              link_pointer_reset;
  logic              gate_enable;
  logic              command_push;
  logic              command_pop;
  logic              command_valid;
  logic [6:0]        command_entry;
  logic [1:0]        command_gen;
  logic [2:0]        command_type;
  logic [45:0]       command_addr;
  logic [63:0]       command_cores;
  logic [7:0]        command_clusters;
  logic              transmit_write;
  logic [255:0]      transmit_flit;
  logic [3:0]        transmit_write_gray;
  logic [3:0]        transmit_write_level;
  logic [5:0][255:0] transmit_storage;
  logic [3:0]        transmit_read_gray;
  logic [3:0]        transmit_read_level;
  logic [2:0]        transmit_read_slot;
  logic              transmit_advance;
  logic              receive_write;
  logic [3:0]        receive_write_gray;
  logic [3:0]        receive_write_level;
  logic [5:0][255:0] receive_storage;
  logic [3:0]        receive_read_gray;
  logic [3:0]        receive_read_level;
  logic [2:0]        receive_read_slot;
  logic              receive_advance;
  logic              receive_waiting;
  logic              receive_busy;
  logic              timeout_busy;

  // the chains are stitched in the layout; a feed-through here would leave
  // a port-to-port path that the layout never keeps
  assign scan_out = '0;

  // clocks
  helenium_clock_mux u_link_clock_mux (
    .clk_func    (lnk_clk),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (link_clock)
  );

  // regional clock gate
  // resets hold the gate open until two edges after release, because the gated
  // flops must apply them even at an idle port. the receive level opens the
  // gate for the receive flit registers, and the other local terms are state
  // that is still draining.
  always_ff @(posedge clk) begin
    gate_enable <= gate_en || reset_wake || (receive_read_level != 4'd0) || command_valid || receive_busy || timeout_busy;
  end

  helenium_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (core_clock)
  );

  // resets
  helenium_port_core_control u_core_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .lnk_rst_n     (lnk_rst_n),
    .core_reset    (core_reset),
    .link_reset    (link_reset),
    .pointer_reset (core_pointer_reset),
    .reset_wake    (reset_wake)
  );

  helenium_port_link_control u_link_control (
    .clk           (link_clock),
    .rst_n         (rst_n),
    .lnk_rst_n     (lnk_rst_n),
    .rx_valid      (rx_valid),
    .rx_level      (receive_write_level),
    .run           (link_run),
    .pointer_reset (link_pointer_reset),
    .rx_write      (receive_write),
    .rx_ready      (rx_ready),
    .rx_rst_req    (rx_rst_req)
  );

  // commands and expansion
  helenium_port_command_queue u_command_queue (
    .clk           (core_clock),
    .core_reset    (core_reset),
    .link_reset    (link_reset),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp_entry     (snp_entry),
    .snp_gen       (snp_gen),
    .snp_type      (snp_type),
    .snp_addr      (snp_addr),
    .snp_cores     (snp_cores),
    .pop           (command_pop),
    .push          (command_push),
    .head_valid    (command_valid),
    .head_entry    (command_entry),
    .head_gen      (command_gen),
    .head_type     (command_type),
    .head_addr     (command_addr),
    .head_cores    (command_cores),
    .head_clusters (command_clusters)
  );

  helenium_port_expander u_expander (
    .clk           (core_clock),
    .core_reset    (core_reset),
    .link_reset    (link_reset),
    .head_valid    (command_valid),
    .head_entry    (command_entry),
    .head_gen      (command_gen),
    .head_type     (command_type),
    .head_addr     (command_addr),
    .head_cores    (command_cores),
    .head_clusters (command_clusters),
    .level         (transmit_write_level),
    .write         (transmit_write),
    .flit          (transmit_flit),
    .pop           (command_pop)
  );

  // transmit FIFO
  helenium_port_fifo_write u_transmit_write (
    .clk           (core_clock),
    .pointer_reset (core_pointer_reset),
    .write         (transmit_write),
    .data          (transmit_flit),
    .read_gray     (transmit_read_gray),
    .gray          (transmit_write_gray),
    .level         (transmit_write_level),
    .storage       (transmit_storage)
  );

  helenium_port_fifo_read u_transmit_read (
    .clk           (link_clock),
    .sync_clk      (link_clock),
    .pointer_reset (link_pointer_reset),
    .advance       (transmit_advance),
    .write_gray    (transmit_write_gray),
    .gray          (transmit_read_gray),
    .level         (transmit_read_level),
    .slot          (transmit_read_slot)
  );

  helenium_port_transmit u_transmit (
    .clk      (link_clock),
    .run      (link_run),
    .level    (transmit_read_level),
    .slot     (transmit_read_slot),
    .storage  (transmit_storage),
    .tx_ready (tx_ready),
    .advance  (transmit_advance),
    .tx_valid (tx_valid),
    .tx_data  (tx_data)
  );

  // receive FIFO
  helenium_port_fifo_write u_receive_write (
    .clk           (link_clock),
    .pointer_reset (link_pointer_reset),
    .write         (receive_write),
    .data          (rx_data),
    .read_gray     (receive_read_gray),
    .gray          (receive_write_gray),
    .level         (receive_write_level),
    .storage       (receive_storage)
  );

  // the read side runs on the ungated clock, so that a flit leaves an idle port
  // at the same edge whether or not the gate is closed
  helenium_port_fifo_read u_receive_read (
    .clk           (clk),
    .sync_clk      (clk),
    .pointer_reset (core_pointer_reset),
    .advance       (receive_advance),
    .write_gray    (receive_write_gray),
    .gray          (receive_read_gray),
    .level         (receive_read_level),
    .slot          (receive_read_slot)
  );

  helenium_port_receive u_receive (
    .clk         (clk),
    .gated_clk   (core_clock),
    .core_reset  (core_reset),
    .link_reset  (link_reset),
    .level       (receive_read_level),
    .slot        (receive_read_slot),
    .storage     (receive_storage),
    .advance     (receive_advance),
    .ack_valid   (ack_valid),
    .ack_entry   (ack_entry),
    .ack_gen     (ack_gen),
    .ack_cores   (ack_cores),
    .ack_owner   (ack_owner),
    .ack_state   (ack_state),
    .ack_data    (ack_data),
    .ack_lnk_rst (ack_lnk_rst),
    .ack_hold    (ack_hold),
    .dat_req     (dat_req),
    .dat_gnt     (dat_gnt),
    .dat_valid   (dat_valid),
    .dat_last    (dat_last),
    .dat_data    (dat_data),
    .waiting     (receive_waiting),
    .busy        (receive_busy)
  );

  // time-outs
  helenium_port_timeout #(
    .ENTRIES (ENTRIES)
  ) u_timeout (
    .clk           (core_clock),
    .tick_clk      (clk),
    .core_reset    (core_reset),
    .link_reset    (link_reset),
    .cfg_timeout   (cfg_timeout),
    .waiting       (receive_waiting),
    .start         (command_push),
    .start_entry   (snp_entry),
    .rty_clr       (rty_clr),
    .rty_clr_entry (rty_clr_entry),
    .rty_valid     (rty_valid),
    .rty_ready     (rty_ready),
    .rty_entry     (rty_entry),
    .busy          (timeout_busy)
  );

endmodule
