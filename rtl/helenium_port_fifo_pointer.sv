module helenium_port_fifo_pointer (
  input  logic       clk,
  input  logic       pointer_reset,
  input  logic       advance,
  output logic [3:0] gray,
  output logic [3:0] binary,
  output logic [2:0] slot
);

  logic [3:0] binary_next;

  // the gray code is the only state, which leaves synthesis no equal register
  // to merge with a bit that crosses to the other clock
  helenium_port_gray_decode u_decode (
    .gray   (gray),
    .binary (binary)
  );

  // codes 2 to 13 of the reflected gray code
  assign binary_next = (binary == 4'd13) ? 4'd2 : binary + 4'd1;

  always_ff @(posedge clk) begin
    if (pointer_reset) begin
      gray <= 4'b0011;
    end else if (advance) begin
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

  assign slot = (binary >= 4'd8) ? 3'(binary - 4'd8) : 3'(binary - 4'd2);

endmodule
