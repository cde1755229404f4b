module helenium_port_transmit (
  input  logic             clk,
  input  logic             run,
  input  logic [3:0]       level,
  input  logic [2:0]       slot,
  input  logic [5:0][255:0] storage,
  input  logic             tx_ready,
  output logic             advance,
  output logic             tx_valid,
  output logic [255:0]     tx_data
);

  logic load;

  assign load = run && (level != 4'd0) && (!tx_valid || tx_ready);

  // flush one step per edge
  assign advance = load || (!run && (level != 4'd0));

  always_ff @(posedge clk) begin
    if (!run) begin
      tx_valid <= 1'b0;
    end else if (load) begin
      tx_valid <= 1'b1;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tx_data <= storage[slot];
    end
  end

endmodule
