module scan_shift_port_tb;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  always #5 clk = ~clk;

  helenium_port dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .lnk_clk   (1'b0),
    .lnk_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(2)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
