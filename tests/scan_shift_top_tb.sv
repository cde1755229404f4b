module scan_shift_top_tb;

  logic clk = 1'b0;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  always #5 clk = ~clk;

  helenium dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_rst_n    (1'b1),
    .p0_lnk_clk   (1'b0),
    .p1_lnk_clk   (1'b0),
    .p2_lnk_clk   (1'b0),
    .p3_lnk_clk   (1'b0),
    .p0_lnk_rst_n (1'b1),
    .p1_lnk_rst_n (1'b1),
    .p2_lnk_rst_n (1'b1),
    .p3_lnk_rst_n (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(.CHAINS(10)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
