module helenium_databuf_grant (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] dat_req,
  output logic [3:0] dat_gnt,
  output logic [5:0] grant_line,
  input  logic [6:0] send_pointer,
  output logic       empty
);

  logic [6:0] grant_pointer;
  logic       full;
  logic [3:0] granted_1;
  logic [3:0] granted_2;
  logic [3:0] eligible;
  logic [1:0] last_port;
  logic [3:0] winner;
  logic [1:0] winner_port;
  logic       grant;

  // Lines are reserved in circular order and leave in the same order, so every
  // line from the grant pointer round to the send pointer is free.
  assign full = (grant_pointer - send_pointer) == 7'd64;
  assign empty = (grant_pointer == send_pointer);

  // eligible ports
  // dat_req is still high at the edge that follows a grant, and a port may
  // not be granted for three cycles after its grant.
  assign eligible = dat_req & ~dat_gnt & ~granted_1 & ~granted_2;

  // round robin from the port after the last grant
  always_comb begin
    logic [1:0] port;
    winner = 4'b0;
    winner_port = last_port;
    for (int offset = 4; offset >= 1; offset--) begin
      port = last_port + 2'(offset);
      if (eligible[port]) begin
        winner = 4'b0;
        winner[port] = 1'b1;
        winner_port = port;
      end
    end
  end

  // one grant every two cycles, only with a free line
  assign grant = ~full & ~(|dat_gnt) & (|eligible);

  always_ff @(posedge clk) begin
    if (rst) begin
      dat_gnt <= 4'b0;
      granted_1 <= 4'b0;
      granted_2 <= 4'b0;
      last_port <= 2'd3;
      grant_pointer <= 7'd0;
    end else begin
      dat_gnt <= grant ? winner : 4'b0;
      granted_1 <= dat_gnt;
      granted_2 <= granted_1;
      if (grant) begin
        last_port <= winner_port;
        grant_pointer <= grant_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_line <= grant_pointer[5:0];
    end
  end

  grant_spacing : assert property (@(posedge clk) disable iff (rst) (dat_gnt & (dat_gnt - 4'd1)) == 4'd0);

endmodule
