module helenium_port_fifo_write #(
  parameter int WIDTH = 256
) (
  input  logic                 clk,
  input  logic                 pointer_reset,
  input  logic                 write,
  input  logic [WIDTH-1:0]     data,
  input  logic [3:0]           read_gray,
  output logic [3:0]           gray,
  output logic [3:0]           level,
  output logic [5:0][WIDTH-1:0] storage
);

  logic [3:0] read_gray_sync;
  logic [3:0] read_binary;
  logic [3:0] write_binary;
  logic [2:0] slot;

  helenium_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  helenium_port_gray_decode u_read_decode (
    .gray   (read_gray_sync),
    .binary (read_binary)
  );

  helenium_port_fifo_pointer u_pointer (
    .clk           (clk),
    .pointer_reset (pointer_reset),
    .advance       (write),
    .gray          (gray),
    .binary        (write_binary),
    .slot          (slot)
  );

  assign level = (write_binary >= read_binary) ? write_binary - read_binary : write_binary + 4'd12 - read_binary;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (write && (slot == 3'(index))) begin
        storage[index] <= data;
      end
    end
  end

endmodule
