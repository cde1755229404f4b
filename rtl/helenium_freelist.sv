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
  logic                    first_valid;
  logic [6:0]              first_entry;
  logic                    pop_first;
  logic                    pop_push;
  logic                    load;
  logic                    load_fresh;
  logic                    load_slot;
  logic                    load_push;
  logic                    store_push;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Entries not used since reset are counted out in numerical order ahead of
  // the released ones, which is the order of a list that starts full.
  assign fresh_left = fresh != 8'(ENTRIES);

  // head, with a bypass for an empty list
  // A released entry that finds the list empty is offered in the cycle of its
  // push. Both sources are registers, so the intake sees a 2:1 mux.
  assign head_valid = first_valid || push_valid;
  assign head_entry = first_valid ? first_entry : push_entry;

  assign pop_first = pop && first_valid;
  assign pop_push = pop && !first_valid;

  // head register in front of the slots
  assign load = !first_valid || pop_first;
  assign load_fresh = load && fresh_left;
  assign load_slot = load && !fresh_left && count != 8'd0;
  assign load_push = load && !fresh_left && count == 8'd0 && push_valid && !pop_push;
  assign store_push = push_valid && !pop_push && !load_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      fresh <= 8'd0;
    end else begin
      if (load) begin
        first_valid <= load_fresh || load_slot || load_push;
      end
      if (load_fresh) begin
        fresh <= fresh + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_fresh) begin
      first_entry <= fresh[6:0];
    end else if (load_slot) begin
      first_entry <= slots[read_pointer];
    end else if (load_push) begin
      first_entry <= push_entry;
    end
  end

  // released entries
  always_ff @(posedge clk) begin
    if (store_push) begin
      slots[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 8'd0;
    end else begin
      if (load_slot) begin
        read_pointer <= advance(read_pointer);
      end
      if (store_push) begin
        write_pointer <= advance(write_pointer);
      end
      count <= count + 8'(store_push) - 8'(load_slot);
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst) !(store_push && count == 8'(ENTRIES)));
  pop_needs_head : assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid));
  empty_head : assert property (@(posedge clk) disable iff (rst) first_valid || (count == 8'd0 && !fresh_left) || fresh == 8'd0);

endmodule
