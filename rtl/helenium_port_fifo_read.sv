module helenium_port_fifo_read (
  input  logic       clk,
  input  logic       sync_clk,
  input  logic       pointer_reset,
  input  logic       advance,
  input  logic [3:0] write_gray,
  output logic [3:0] gray,
  output logic [3:0] level,
  output logic [2:0] slot
);

  logic [3:0] write_gray_sync;
  logic [3:0] write_binary;
  logic [3:0] read_binary;

  helenium_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (sync_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  helenium_port_gray_decode u_write_decode (
    .gray   (write_gray_sync),
    .binary (write_binary)
  );

  helenium_port_fifo_pointer u_pointer (
    .clk           (clk),
    .pointer_reset (pointer_reset),
    .advance       (advance),
    .gray          (gray),
    .binary        (read_binary),
    .slot          (slot)
  );

  assign level = (write_binary >= read_binary) ? write_binary - read_binary : write_binary + 4'd12 - read_binary;

endmodule
