module helenium_combiner_queue #(
  parameter int ENTRIES = 128,
  parameter int SOURCES = 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [SOURCES-1:0]   push_valid,
  input  logic [7*SOURCES-1:0] push_entry,
  input  logic                 skip_first,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [6:0]           head_entry,
  output logic                 empty
);

  // Slots are interleaved over eight banks, so the completions of one cycle,
  // which take consecutive slots, each write a different bank.
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int BANKS = 8;
  localparam int ROWS = (1 << POINTER_BITS) / BANKS;

  logic [6:0]              slots [BANKS][ROWS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [7:0]              count;
  logic                    stored;
  logic                    refill;
  logic [2:0]              offered;
  logic [2:0]              pushes;
  logic [6:0]              ranked [BANKS+1];

  // rank by source
  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int position = 0; position <= BANKS; position++) begin
      ranked[position] = 7'd0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      for (int position = 0; position < SOURCES; position++) begin
        if (push_valid[source] && rank == 3'(position)) begin
          ranked[position] = push_entry[7*source +: 7];
        end
      end
      rank = rank + 3'(push_valid[source]);
    end
    offered = rank;
  end

  // The response stage may take the first entry directly. That choice comes
  // late in the cycle, so both outcomes are prepared and it only selects.
  assign pushes = offered - 3'(skip_first && offered != 3'd0);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0]              offset;
    logic [POINTER_BITS-4:0] row;
    logic                    write_all;
    logic                    write_rest;

    assign offset = 3'(bank) - write_pointer[2:0];
    assign row = (POINTER_BITS-3)'((write_pointer + POINTER_BITS'(offset)) >> 3);
    assign write_all = offset < offered;
    assign write_rest = 4'(offset) + 4'd1 < 4'(offered);

    always_ff @(posedge clk) begin
      if (skip_first ? write_rest : write_all) begin
        slots[bank][row] <= skip_first ? ranked[4'(offset) + 4'd1] : ranked[4'(offset)];
      end
    end
  end

  // stored and empty are kept as flags, which keeps the count compare off the
  // response decision
  assign refill = (!head_valid || pop) && stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 8'd0;
      stored <= 1'b0;
      empty <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      stored <= 8'(count + 8'(pushes) - 8'(refill)) != 8'd0;
      empty <= 8'(count + 8'(pushes) - 8'(refill)) == 8'd0 && !(refill || (head_valid && !pop));
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      count <= count + 8'(pushes) - 8'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_entry <= slots[read_pointer[2:0]][read_pointer[POINTER_BITS-1:3]];
    end
  end


  no_overflow : assert property (@(posedge clk) disable iff (rst) 9'(count) + 9'(pushes) <= 9'(ENTRIES));
  pop_needs_head : assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid));

endmodule
