module helenium_freelist #(
  parameter int ENTRIES = 128
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       push_valid,
  input  logic [6:0] push_entry,
  input  logic       pop,
  output logic       head_valid,
  output logic [6:0] head_entry
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [6:0]              slots [ENTRIES];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [7:0]              count;
  logic [7:0]              fresh;
  logic                    fresh_left;
  logic                    refill;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Entries not used since reset are counted out in numerical order ahead of
  // the released ones, which is the order of a list that starts full.
  assign fresh_left = fresh != 8'(ENTRIES);

  // head register in front of the slots
  assign refill = (!head_valid || pop) && (fresh_left || count != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      fresh <= 8'd0;
    end else if (refill) begin
      head_valid <= 1'b1;
      if (fresh_left) begin
        fresh <= fresh + 8'd1;
      end
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_entry <= fresh_left ? fresh[6:0] : slots[read_pointer];
    end
  end

  // released entries
  always_ff @(posedge clk) begin
    if (push_valid) begin
      slots[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 8'd0;
    end else begin
      if (refill && !fresh_left) begin
        read_pointer <= advance(read_pointer);
      end
      if (push_valid) begin
        write_pointer <= advance(write_pointer);
      end
      count <= count + 8'(push_valid) - 8'(refill && !fresh_left);
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst) !(push_valid && count == 8'(ENTRIES)));
  pop_needs_head : assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid));

endmodule
