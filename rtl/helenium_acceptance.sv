module helenium_acceptance (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  check_data,
  input  logic [27:0] check_entry,
  input  logic [3:0]  check_live,
  input  logic [3:0]  check_in_life,
  input  logic [3:0]  check_received,
  input  logic [27:0] check_id,

  output logic [3:0]  accept_valid,

  output logic [3:0]  acc_valid,
  output logic [3:0]  acc_keep,
  output logic [27:0] acc_id,
  output logic [27:0] acc_entry
);

  logic [3:0] candidate;

  // first line of the live request
  assign candidate = check_data & check_live & check_in_life & ~check_received;

  // lowest port wins an entry
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      accept_valid[port] = candidate[port];
      for (int lower = 0; lower < port; lower++) begin
        if (candidate[lower] && check_entry[7*lower +: 7] == check_entry[7*port +: 7]) begin
          accept_valid[port] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 4'd0;
      acc_keep <= 4'd0;
    end else begin
      acc_valid <= check_data;
      acc_keep <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_id <= check_id;
    acc_entry <= check_entry;
  end

endmodule
