module helenium_databuf_output (
  input  logic         clk,
  input  logic         rst,

  input  logic         line_ready,
  input  logic [5:0]   head_line,
  input  logic [6:0]   head_id,
  output logic         line_pop,

  output logic         read_enable,
  output logic [6:0]   read_addr,
  input  logic [255:0] read_data,

  input  logic         rsp_dat_credit,
  output logic         rsp_dat_valid,
  output logic [255:0] rsp_dat_data,
  output logic [6:0]   rsp_dat_id,
  output logic         rsp_dat_last,

  output logic         busy
);

  logic [6:0] credits;
  logic       issue;
  logic       beat;
  logic       issue_valid;
  logic       issue_last;
  logic [6:0] issue_id;

  // read one beat per held credit
  assign issue = line_ready & (credits != 7'd0);
  assign read_enable = issue;
  assign read_addr = {head_line, beat};
  assign line_pop = issue & beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 7'd0;
      beat <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      credits <= credits + 7'(rsp_dat_credit) - 7'(issue);
      issue_valid <= issue;
      if (issue) begin
        beat <= ~beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_last <= beat;
      issue_id <= head_id;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_dat_valid <= 1'b0;
      rsp_dat_last <= 1'b0;
      rsp_dat_id <= 7'd0;
    end else begin
      rsp_dat_valid <= issue_valid;
      if (issue_valid) begin
        rsp_dat_last <= issue_last;
        rsp_dat_id <= issue_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_dat_data <= read_data;
  end

  assign busy = issue_valid | rsp_dat_valid;

  credit_limit : assert property (@(posedge clk) disable iff (rst) credits <= 7'd64);

endmodule
