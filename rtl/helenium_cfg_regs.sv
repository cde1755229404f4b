module helenium_cfg_regs #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_core,
  input  logic        rst_cfg,
  input  logic        cfg_edge_next,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic [3:0]  count_drop,
  input  logic [3:0]  count_reissue,
  input  logic        count_error,
  input  logic [7:0]  entries_in_use,
  input  logic [3:0]  lnk_rst,

  output logic        cfg_gating,
  output logic [15:0] cfg_timeout,
  output logic [1:0]  cfg_retry
);

  localparam logic [5:0] CTRL     = 6'h00;
  localparam logic [5:0] TIMEOUT  = 6'h01;
  localparam logic [5:0] RETRY    = 6'h02;
  localparam logic [5:0] STATUS   = 6'h03;
  localparam logic [5:0] DROPS0   = 6'h04;
  localparam logic [5:0] DROPS1   = 6'h05;
  localparam logic [5:0] DROPS2   = 6'h06;
  localparam logic [5:0] DROPS3   = 6'h07;
  localparam logic [5:0] REISSUES = 6'h08;
  localparam logic [5:0] ERRORS   = 6'h09;
  localparam logic [5:0] ID       = 6'h0A;

  localparam logic [7:0]  ENTRIES_LOW = 8'(ENTRIES % 256);
  localparam logic [31:0] ID_VALUE    = 32'h4853_4243;

  logic        write_ready;
  logic        write_response;
  logic        write_take;
  logic [5:0]  write_word;
  logic        read_ready;
  logic        read_response;
  logic        read_take;
  logic [5:0]  read_word;
  logic [31:0] read_value;

  logic        gating;
  logic [15:0] timeout;
  logic [1:0]  retry;

  logic [3:0]  drop_pulse;
  logic [3:0]  reissue_pulse;
  logic        error_pulse;
  logic [2:0]  reissue_count;
  logic [3:0]  drop_held;
  logic [2:0]  reissue_held;
  logic        error_held;
  logic [11:0] status_seen;
  logic [31:0] drops [4];
  logic [31:0] reissues;
  logic [31:0] errors;

  // write channel
  // Ready rises for one cycle only after both address and data are seen valid,
  // so an address is never taken without its data.
  assign write_take = write_ready & axi_awvalid & axi_wvalid;
  assign write_word = axi_awaddr[7:2];

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~write_response;
      if (write_take) begin
        write_response <= 1'b1;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Ready and valid are also cleared as soon as the reset asserts. The reset
  // arrives asynchronously and cfg_clk stands still during a core reset, so the
  // flops would show an old or power-up value up to the first axi_clk edge.
  assign axi_awready = write_ready & ~rst_cfg;
  assign axi_wready = write_ready & ~rst_cfg;
  assign axi_bvalid = write_response & ~rst_cfg;
  assign axi_bresp = 2'b00;

  // settings
  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      gating <= 1'b1;
      timeout <= 16'h0100;
      retry <= 2'd2;
    end else if (write_take) begin
      if (write_word == CTRL && axi_wstrb[0]) begin
        gating <= axi_wdata[0];
      end
      if (write_word == TIMEOUT && axi_wstrb[0]) begin
        timeout[7:0] <= axi_wdata[7:0];
      end
      if (write_word == TIMEOUT && axi_wstrb[1]) begin
        timeout[15:8] <= axi_wdata[15:8];
      end
      if (write_word == RETRY && axi_wstrb[0]) begin
        retry <= axi_wdata[1:0];
      end
    end
  end

  // Raw values go out, because every user applies the floor of 16 on TIMEOUT
  // and reads a RETRY of 3 as 2 itself.
  assign cfg_gating = gating;
  assign cfg_timeout = timeout;
  assign cfg_retry = retry;

  // event counters
  always_comb begin
    reissue_count = 3'd0;
    for (int port = 0; port < 4; port++) begin
      reissue_count = reissue_count + 3'(reissue_pulse[port]);
    end
  end

  // The counters change only at clk edges that cfg_clk does not share: the
  // events registered before a shared edge are held and added one edge later.
  // A read then takes the same value in simulation and in the layout.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      drop_pulse <= 4'b0;
      reissue_pulse <= 4'b0;
      error_pulse <= 1'b0;
      drop_held <= 4'b0;
      reissue_held <= 3'd0;
      error_held <= 1'b0;
      for (int port = 0; port < 4; port++) begin
        drops[port] <= 32'd0;
      end
      reissues <= 32'd0;
      errors <= 32'd0;
    end else begin
      drop_pulse <= count_drop;
      reissue_pulse <= count_reissue;
      error_pulse <= count_error;
      if (cfg_edge_next) begin
        drop_held <= drop_pulse;
        reissue_held <= reissue_count;
        error_held <= error_pulse;
      end else begin
        for (int port = 0; port < 4; port++) begin
          drops[port] <= drops[port] + 32'(2'(drop_pulse[port]) + 2'(drop_held[port]));
        end
        reissues <= reissues + 32'(4'(reissue_count) + 4'(reissue_held));
        errors <= errors + 32'(2'(error_pulse) + 2'(error_held));
      end
    end
  end

  // status, loaded at the same edges
  always_ff @(posedge clk) begin
    if (!cfg_edge_next) begin
      status_seen <= {lnk_rst, entries_in_use};
    end
  end

  // read channel
  assign read_take = read_ready & axi_arvalid;
  assign read_word = axi_araddr[7:2];

  always_comb begin
    case (read_word)
      CTRL:     read_value = {31'd0, gating};
      TIMEOUT:  read_value = {16'd0, timeout};
      RETRY:    read_value = {30'd0, retry};
      STATUS:   read_value = {12'd0, status_seen[11:8], ENTRIES_LOW, status_seen[7:0]};
      DROPS0:   read_value = drops[0];
      DROPS1:   read_value = drops[1];
      DROPS2:   read_value = drops[2];
      DROPS3:   read_value = drops[3];
      REISSUES: read_value = reissues;
      ERRORS:   read_value = errors;
      ID:       read_value = ID_VALUE;
      default:  read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= ~read_ready & axi_arvalid & ~read_response;
      if (read_take) begin
        read_response <= 1'b1;
      end else if (axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_take) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_arready = read_ready & ~rst_cfg;
  assign axi_rvalid = read_response & ~rst_cfg;
  assign axi_rresp = 2'b00;

endmodule
