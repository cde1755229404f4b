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
  logic tx_valid_held;

  // the held valid is cut by the synchronizers' outputs, which fall as soon as
  // a reset is asserted, so no flit leaves at the first edge of a reset
  assign tx_valid = tx_valid_held && run;
  assign load = run && (level != 4'd0) && (!tx_valid_held || tx_ready);

  // flush one step per edge
  assign advance = load || (!run && (level != 4'd0));

  always_ff @(posedge clk) begin
    if (!run) begin
      tx_valid_held <= 1'b0;
    end else if (load) begin
      tx_valid_held <= 1'b1;
    end else if (tx_ready) begin
      tx_valid_held <= 1'b0;
    end
  end

  // slots 6 and 7 never occur and read nothing, so no read leaves the array
  logic [255:0] slot_data;

  always_comb begin
    slot_data = '0;
    for (int index = 0; index < 6; index++) begin
      if (slot == 3'(index)) begin
        slot_data = storage[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tx_data <= slot_data;
    end
  end

endmodule
