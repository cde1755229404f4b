module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [3:0] lnk_clk = '0;
  logic [3:0] lnk_rst_n = '1;

  logic axi_awvalid = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_arvalid = 1'b0;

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
  int axi_edges = 0;
  bit together = 1'b0;
  bit in_reset = 1'b0;
  bit idle = 1'b1;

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
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (8'd0),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'd1),
    .axi_wstrb      (4'd1),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (8'h28),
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

  always @(posedge axi_clk) begin
    axi_edges++;
  end

  // Every flop starts unknown and the resets assert together. The core and
  // configuration resets then end either in the usual order, the configuration
  // last because axi_clk is stopped during a core reset, or together. The link
  // resets end after the core reset, so that each port sees its link reset with
  // the core running.
  initial begin
    together = $test$plusargs("together");
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lnk_rst_n = '0;
    in_reset = 1'b1;
    repeat (16) @(posedge clk);
    watch(24);
    @(posedge clk);
    if (together) begin
      release_core_and_configuration();
      #0.3 lnk_rst_n = '1;
      watch(CHECK_CYCLES);
      responses_across_reset();
    end else begin
      #0.3 rst_n = 1'b1;
      repeat (20) @(posedge clk);
      #0.3 lnk_rst_n = '1;
      repeat (20) @(posedge clk);
      #0.3 cfg_rst_n = 1'b1;
      in_reset = 1'b0;
      repeat (SETTLE_CYCLES) @(posedge clk);
      watch(CHECK_CYCLES);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown, or active in reset, in %0s release", together ? "joint" : "staggered");
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown or active in reset, in %0s release", errors, together ? "joint" : "staggered");
      $error("control outputs unknown or active in reset");
    end
    $finish;
  end

  // Outputs are checked at every falling clk edge, so the value that the
  // fabric takes at each axi_clk edge is seen, the first one included.
  task automatic watch(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
    end
  endtask

  task automatic release_core_and_configuration();
    int edges_before;
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_reset = 1'b0;
    edges_before = axi_edges;
    watch(20);
    if (axi_edges == edges_before) begin
      errors++;
      $display("at %0.1f ns axi_clk has not started after the release", $realtime);
    end
    @(posedge clk);
  endtask

  // A write and a read are left with their responses waiting, and both resets
  // then assert together for 20 cycles. The reset abandons the transfers, so
  // neither response may show during it or after it.
  task automatic responses_across_reset();
    @(negedge clk);
    idle = 1'b0;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (axi_bvalid === 1'b1) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (axi_rvalid === 1'b1) begin
        axi_arvalid = 1'b0;
      end
    end
    if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1) begin
      errors++;
      $display("at %0.1f ns the responses are not waiting (axi_bvalid %b, axi_rvalid %b)", $realtime, axi_bvalid, axi_rvalid);
    end
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_reset = 1'b1;
    idle = 1'b1;
    watch(20);
    @(posedge clk);
    release_core_and_configuration();
    watch(CHECK_CYCLES);
  endtask

  function automatic void report(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("at %0.1f ns %s is %b", $realtime, name, value);
      end
    end
  endfunction

  function automatic void report_active(string name, logic value);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20) begin
        $display("at %0.1f ns %s is %b %0s", $realtime, name, value, in_reset ? "in reset" : "with no transfer since reset");
      end
    end
  endfunction

  function automatic void check_outputs();
    if (in_reset) begin
      report_active("req_ready", req_ready);
      report_active("axi_awready", axi_awready);
      report_active("axi_wready", axi_wready);
      report_active("axi_arready", axi_arready);
      report_active("pN_rx_ready", |rx_ready);
      report_active("pN_tx_valid", |tx_valid);
    end
    if (idle) begin
      report_active("axi_bvalid", axi_bvalid);
      report_active("axi_rvalid", axi_rvalid);
    end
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
