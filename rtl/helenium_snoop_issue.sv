module helenium_snoop_issue (
  input  logic         clk,
  input  logic         rst,

  // new request
  input  logic [3:0]   new_valid,
  input  logic [6:0]   new_entry,
  input  logic [7:0]   new_gen,
  input  logic [2:0]   new_type,
  input  logic [45:0]  new_addr,
  input  logic [31:0]  new_mask,

  // reissue
  input  logic         issue_valid,
  input  logic [1:0]   issue_port,
  input  logic [6:0]   issue_entry,
  input  logic [1:0]   issue_gen,
  input  logic [2:0]   issue_type,
  input  logic [45:0]  issue_addr,
  input  logic [63:0]  issue_cores,

  // pending bits cleared by a link reset or an error
  input  logic         slow_valid,
  input  logic [6:0]   slow_entry,
  input  logic [3:0]   slow_mask,

  // link resets in the core domain
  input  logic [3:0]   lnk_rst,

  input  logic [3:0]   snp_ready,
  output logic [3:0]   snp_valid,
  output logic [3:0]   snp_reissue,
  output logic [27:0]  snp_entry,
  output logic [7:0]   snp_gen,
  output logic [11:0]  snp_type,
  output logic [183:0] snp_addr,
  output logic [255:0] snp_cores,

  output logic [3:0]   command_free
);

  assign command_free = ~snp_valid | snp_ready;

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic       reissue_load;
    logic       cancel;
    logic [7:0] clusters;

    assign reissue_load = issue_valid && issue_port == 2'(port);

    // A command still waiting for a port that no longer owes is dropped, so
    // that no snoop of it goes out after the request may have completed.
    assign cancel = slow_valid && slow_mask[port] && slow_entry == snp_entry[7*port +: 7];

    // A reissue shows the reissue unit's owed mask, which holds until the
    // command is taken, so only the cluster byte of a new request is kept here.
    for (genvar cluster = 0; cluster < 8; cluster++) begin : g_cluster
      assign snp_cores[64*port + 8*cluster +: 8] = snp_reissue[port] ? issue_cores[8*cluster +: 8] : {8{clusters[cluster]}};
    end

    // A link reset drops the waiting command at once. The scan that ends its
    // request may reach the entry only after the link is up again, and the
    // partition takes commands from then on.
    always_ff @(posedge clk) begin
      if (rst || lnk_rst[port]) begin
        snp_valid[port] <= 1'b0;
      end else if (new_valid[port] || reissue_load) begin
        snp_valid[port] <= 1'b1;
      end else if (snp_ready[port] || cancel) begin
        snp_valid[port] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (new_valid[port]) begin
        snp_reissue[port] <= 1'b0;
        snp_entry[7*port +: 7] <= new_entry;
        snp_gen[2*port +: 2] <= new_gen[2*port +: 2];
        snp_type[3*port +: 3] <= new_type;
        snp_addr[46*port +: 46] <= new_addr;
        clusters <= new_mask[8*port +: 8];
      end else if (reissue_load) begin
        snp_reissue[port] <= 1'b1;
        snp_entry[7*port +: 7] <= issue_entry;
        snp_gen[2*port +: 2] <= issue_gen;
        snp_type[3*port +: 3] <= issue_type;
        snp_addr[46*port +: 46] <= issue_addr;
      end
    end

    one_load : assert property (@(posedge clk) disable iff (rst) !(new_valid[port] && reissue_load));
    load_when_free : assert property (@(posedge clk) disable iff (rst) !(new_valid[port] || reissue_load) || command_free[port]);
    no_load_in_link_reset : assert property (@(posedge clk) disable iff (rst) !(lnk_rst[port] && (new_valid[port] || reissue_load)));
  end

endmodule
