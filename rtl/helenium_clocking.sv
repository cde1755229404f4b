module helenium_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_enable_next,
  input  logic data_enable_next,
  output logic cfg_clk,
  output logic axi_clk,
  output logic cfg_edge_next,
  output logic clk_core,
  output logic clk_data,
  output logic rst_core,
  output logic rst_cfg
);

  logic core_reset_n;
  logic cfg_reset_n;
  logic clock_reset;
  logic divided;
  logic phase;
  logic cfg_clk_selected;
  logic core_enable;
  logic data_enable;

  // core reset
  helenium_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_reset_n)
  );

  assign rst_core = ~core_reset_n;

  // The flops that make a clock or a gate enable take the core reset from this
  // register. The synchronizer asserts rst_core at any time, and at their D
  // inputs it could give a runt edge on cfg_clk, axi_clk or a gated clock.
  always_ff @(posedge clk) begin
    clock_reset <= rst_core;
  end

  // divide by two
  // Only the core reset clears the divider, so that a configuration reset alone
  // never moves the phase of cfg_clk against clk.
  always_ff @(posedge clk) begin
    if (clock_reset) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // A copy of the divider tells the core logic that the coming clk edge
  // raises cfg_clk, so that values crossing between the two clocks change only
  // at the other edges. The copy keeps data loads off the clock source.
  always_ff @(posedge clk) begin
    if (clock_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign cfg_edge_next = ~phase & ~clock_reset;

  helenium_clock_mux u_cfg_clock_mux (
    .clk_func    (divided),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (cfg_clk_selected)
  );

  helenium_clock_buffer u_cfg_clock_buffer (
    .clk_in  (cfg_clk_selected),
    .clk_out (cfg_clk)
  );

  helenium_clock_buffer u_axi_clock_buffer (
    .clk_in  (cfg_clk),
    .clk_out (axi_clk)
  );

  // configuration reset
  helenium_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_reset_n)
  );

  assign rst_cfg = ~cfg_reset_n;

  // regional gates
  // The reset is folded into each enable flop so that the gate sees a single
  // short path from the flop placed beside it.
  always_ff @(posedge clk) begin
    core_enable <= core_enable_next | clock_reset;
    data_enable <= data_enable_next | clock_reset;
  end

  helenium_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_core)
  );

  helenium_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_data)
  );

endmodule
