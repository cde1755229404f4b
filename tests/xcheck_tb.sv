module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] lnk_clk = '0;
  logic [3:0] lnk_rst_n = '0;

  logic req_ready;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic rsp_dat_valid;
  logic [255:0] rsp_dat_data;
  logic [6:0] rsp_dat_id;
  logic rsp_dat_last;
  logic [9:0] scan_out;
  logic axi_clk;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [3:0] tx_valid;
  logic [255:0] tx_data [4];
  logic [3:0] rx_ready;
  logic [3:0] rx_rst_req;

  int errors = 0;

  helenium dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       (128'd0),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (1'b0),
    .rsp_dat_valid  (rsp_dat_valid),
    .rsp_dat_data   (rsp_dat_data),
    .rsp_dat_id     (rsp_dat_id),
    .rsp_dat_last   (rsp_dat_last),
    .rsp_dat_credit (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .cfg_rst_n      (cfg_rst_n),
    .axi_clk        (axi_clk),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (8'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (8'd0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b0),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .p0_lnk_clk     (lnk_clk[0]),
    .p0_lnk_rst_n   (lnk_rst_n[0]),
    .p0_tx_valid    (tx_valid[0]),
    .p0_tx_ready    (1'b1),
    .p0_tx_data     (tx_data[0]),
    .p0_rx_valid    (1'b0),
    .p0_rx_ready    (rx_ready[0]),
    .p0_rx_data     (256'd0),
    .p0_rx_rst_req  (rx_rst_req[0]),
    .p1_lnk_clk     (lnk_clk[1]),
    .p1_lnk_rst_n   (lnk_rst_n[1]),
    .p1_tx_valid    (tx_valid[1]),
    .p1_tx_ready    (1'b1),
    .p1_tx_data     (tx_data[1]),
    .p1_rx_valid    (1'b0),
    .p1_rx_ready    (rx_ready[1]),
    .p1_rx_data     (256'd0),
    .p1_rx_rst_req  (rx_rst_req[1]),
    .p2_lnk_clk     (lnk_clk[2]),
    .p2_lnk_rst_n   (lnk_rst_n[2]),
    .p2_tx_valid    (tx_valid[2]),
    .p2_tx_ready    (1'b1),
    .p2_tx_data     (tx_data[2]),
    .p2_rx_valid    (1'b0),
    .p2_rx_ready    (rx_ready[2]),
    .p2_rx_data     (256'd0),
    .p2_rx_rst_req  (rx_rst_req[2]),
    .p3_lnk_clk     (lnk_clk[3]),
    .p3_lnk_rst_n   (lnk_rst_n[3]),
    .p3_tx_valid    (tx_valid[3]),
    .p3_tx_ready    (1'b1),
    .p3_tx_data     (tx_data[3]),
    .p3_rx_valid    (1'b0),
    .p3_rx_ready    (rx_ready[3]),
    .p3_rx_data     (256'd0),
    .p3_rx_rst_req  (rx_rst_req[3])
  );

  // core clock 1.0 ns, link clocks a little off it and out of phase
  always #0.5 clk = ~clk;

  for (genvar port = 0; port < 4; port++) begin : g_link_clock
    initial begin
      #(0.13 + 0.21 * port);
      forever #(0.49 + 0.01 * port) lnk_clk[port] = ~lnk_clk[port];
    end
  end

  // the link resets are held past the core reset so that each port sees its link reset with the core running, and
  // the configuration reset ends last because axi_clk is stopped during a core reset
  initial begin
    repeat (40) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.3 lnk_rst_n = '1;
    repeat (20) @(posedge clk);
    #0.3 cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  function automatic void report(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("at %0.1f ns %s is %b", $realtime, name, value);
      end
    end
  endfunction

  function automatic void check_outputs();
    report("req_ready", {3'd0, req_ready});
    report("rsp_valid", {3'd0, rsp_valid});
    report("rsp_dat_valid", {3'd0, rsp_dat_valid});
    report("rsp_dat_last", {3'd0, rsp_dat_last});
    report("axi_clk", {3'd0, axi_clk});
    report("axi_awready", {3'd0, axi_awready});
    report("axi_wready", {3'd0, axi_wready});
    report("axi_bvalid", {3'd0, axi_bvalid});
    report("axi_bresp", {2'd0, axi_bresp});
    report("axi_arready", {3'd0, axi_arready});
    report("axi_rvalid", {3'd0, axi_rvalid});
    report("axi_rresp", {2'd0, axi_rresp});
    report("pN_tx_valid", tx_valid);
    report("pN_rx_ready", rx_ready);
    report("pN_rx_rst_req", rx_rst_req);
  endfunction

endmodule
