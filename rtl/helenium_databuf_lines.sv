module helenium_databuf_lines (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [5:0] push_line,
  input  logic [6:0] push_id,
  input  logic       drop,
  input  logic [5:0] drop_line,
  input  logic       pop,
  output logic       ready,
  output logic [5:0] head_line,
  output logic [6:0] head_id,
  output logic [6:0] send_pointer
);

  logic [63:0] kept;
  logic [63:0] dropped;
  logic [6:0]  line_ids [64];
  logic        skip;

  // The head is the oldest reserved line. A kept line waits there until its
  // beats are read, and a discarded line is passed over.
  assign head_line = send_pointer[5:0];
  assign ready = kept[head_line];
  assign skip = dropped[head_line];
  assign head_id = line_ids[head_line];

  always_ff @(posedge clk) begin
    if (rst) begin
      kept <= 64'd0;
      dropped <= 64'd0;
      send_pointer <= 7'd0;
    end else begin
      if (push) begin
        kept[push_line] <= 1'b1;
      end
      if (drop) begin
        dropped[drop_line] <= 1'b1;
      end
      if (pop) begin
        kept[head_line] <= 1'b0;
      end
      if (skip) begin
        dropped[head_line] <= 1'b0;
      end
      if (pop | skip) begin
        send_pointer <= send_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      line_ids[push_line] <= push_id;
    end
  end

  pop_when_ready : assert property (@(posedge clk) disable iff (rst) !pop || ready);
  kept_or_dropped : assert property (@(posedge clk) disable iff (rst) (kept & dropped) == 64'd0);

endmodule
