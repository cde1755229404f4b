module helenium_port_core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic lnk_rst_n,
  output logic core_reset,
  output logic link_reset,
  output logic pointer_reset,
  output logic reset_wake
);

  logic core_rst_n_sync;
  logic link_rst_n_sync;
  logic reset_recent;

  helenium_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n_sync)
  );

  // plain synchronizer on both edges, never an asynchronous assertion in
  // running core logic
  helenium_sync u_link_reset_sync (
    .clk (clk),
    .d   (lnk_rst_n),
    .q   (link_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;
  assign link_reset = !link_rst_n_sync;
  assign pointer_reset = core_reset && link_reset;

  // gate wake
  // The core reset reaches the gate's enable flop only through reset_recent,
  // because the synchronizer asserts it at any time and the flop could then
  // cut a pulse of the gated clock.
  always_ff @(posedge clk) begin
    reset_recent <= core_reset || link_reset;
  end

  assign reset_wake = link_reset || reset_recent;

endmodule
