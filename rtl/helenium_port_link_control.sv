module helenium_port_link_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lnk_rst_n,
  input  logic       rx_valid,
  input  logic [3:0] rx_level,
  output logic       run,
  output logic       pointer_reset,
  output logic       rx_write,
  output logic       rx_ready,
  output logic       rx_rst_req
);

  logic       link_rst_n_sync;
  logic       core_rst_n_sync;
  logic       link_reset;
  logic       core_reset;
  logic       both_reset;
  logic [2:0] both_history;
  logic       room;
  logic       rx_ready_held;

  helenium_reset_sync u_link_reset_sync (
    .clk        (clk),
    .rst_n      (lnk_rst_n),
    .rst_sync_n (link_rst_n_sync)
  );

  helenium_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n_sync)
  );

  assign link_reset = !link_rst_n_sync;
  assign core_reset = !core_rst_n_sync;
  assign run = !link_reset && !core_reset;

  // the pointers return to their first code only after four edges of both
  // resets. a core reset that has just ended is still seen here for two edges,
  // and the core side, which learns of a link reset up to three edges late, must
  // stop reading before the write pointer jumps.
  assign both_reset = link_reset && core_reset;

  always_ff @(posedge clk) begin
    both_history <= {both_history[1:0], both_reset};
  end

  assign pointer_reset = both_reset && (&both_history);

  // reset request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rx_rst_req <= 1'b1;
    end else if (link_reset) begin
      rx_rst_req <= 1'b0;
    end
  end

  // receive admission
  // the registered ready is cut by the synchronizers' outputs, which fall as
  // soon as a reset is asserted, so no flit is taken at the first edge of a reset
  assign rx_ready = rx_ready_held && run;
  assign rx_write = rx_valid && rx_ready;
  assign room = rx_write ? (rx_level < 4'd5) : (rx_level < 4'd6);

  always_ff @(posedge clk) begin
    rx_ready_held <= run && !rx_rst_req && room;
  end

endmodule
