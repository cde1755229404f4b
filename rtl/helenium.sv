module helenium #(
  parameter int ENTRIES = helenium_pkg::ENTRIES
) (
  // core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  input  logic         rsp_credit,
  output logic         rsp_dat_valid,
  output logic [255:0] rsp_dat_data,
  output logic [6:0]   rsp_dat_id,
  output logic         rsp_dat_last,
  input  logic         rsp_dat_credit,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  // configuration side
  input  logic         cfg_rst_n,
  output logic         axi_clk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // link ports, hardened, so they take the package's ENTRIES and no override
  input  logic         p0_lnk_clk,
  input  logic         p0_lnk_rst_n,
  output logic         p0_tx_valid,
  input  logic         p0_tx_ready,
  output logic [255:0] p0_tx_data,
  input  logic         p0_rx_valid,
  output logic         p0_rx_ready,
  input  logic [255:0] p0_rx_data,
  output logic         p0_rx_rst_req,

  input  logic         p1_lnk_clk,
  input  logic         p1_lnk_rst_n,
  output logic         p1_tx_valid,
  input  logic         p1_tx_ready,
  output logic [255:0] p1_tx_data,
  input  logic         p1_rx_valid,
  output logic         p1_rx_ready,
  input  logic [255:0] p1_rx_data,
  output logic         p1_rx_rst_req,

  input  logic         p2_lnk_clk,
  input  logic         p2_lnk_rst_n,
  output logic         p2_tx_valid,
  input  logic         p2_tx_ready,
  output logic [255:0] p2_tx_data,
  input  logic         p2_rx_valid,
  output logic         p2_rx_ready,
  input  logic [255:0] p2_rx_data,
  output logic         p2_rx_rst_req,

  input  logic         p3_lnk_clk,
  input  logic         p3_lnk_rst_n,
  output logic         p3_tx_valid,
  input  logic         p3_tx_ready,
  output logic [255:0] p3_tx_data,
  input  logic         p3_rx_valid,
  output logic         p3_rx_ready,
  input  logic [255:0] p3_rx_data,
  output logic         p3_rx_rst_req
);

  // clocks and resets
  logic cfg_clk;
  logic clk_core;
  logic clk_data;
  logic rst_core;
  logic rst_cfg;
  logic cfg_edge_next;
  logic core_enable_next;
  logic data_enable_next;
  logic settled;

  // configuration
  logic        cfg_gating;
  logic [15:0] cfg_timeout;
  logic [15:0] timeout_setting;
  logic [1:0]  cfg_retry;
  logic        core_gating;
  logic [15:0] core_timeout;
  logic [1:0]  core_retry;
  logic [3:0]  count_drop;
  logic [3:0]  count_reissue;
  logic        count_error;
  logic [7:0]  entries_in_use;

  // partitions, port N in slice N
  logic [3:0]    gate_en;
  logic [3:0]    snp_valid;
  logic [3:0]    snp_ready;
  logic [3:0]    snp_reissue;
  logic [27:0]   snp_entry;
  logic [7:0]    snp_gen;
  logic [11:0]   snp_type;
  logic [183:0]  snp_addr;
  logic [255:0]  snp_cores;
  logic [3:0]    ack_valid;
  logic [27:0]   ack_entry;
  logic [7:0]    ack_gen;
  logic [255:0]  ack_cores;
  logic [23:0]   ack_owner;
  logic [7:0]    ack_state;
  logic [3:0]    ack_data;
  logic [3:0]    ack_lnk_rst;
  logic [3:0]    ack_hold;
  logic [3:0]    dat_req;
  logic [3:0]    dat_gnt;
  logic [3:0]    dat_valid;
  logic [3:0]    dat_last;
  logic [1023:0] dat_data;
  logic [3:0]    rty_valid;
  logic [3:0]    rty_ready;
  logic [27:0]   rty_entry;
  logic [3:0]    rty_clr;
  logic [27:0]   rty_clr_entry;

  // intake
  logic        intake_busy;
  logic        free_valid;
  logic [6:0]  free_entry;
  logic        free_pop;
  logic [3:0]  command_free;
  logic [3:0]  alloc_room;
  logic [3:0]  port_block;
  logic        answer_room;
  logic        answer_push;
  logic [6:0]  answer_id;
  logic        answer_reject;
  logic [3:0]  new_valid;
  logic [2:0]  new_type;
  logic [45:0] new_addr;
  logic [31:0] new_mask;
  logic [7:0]  new_gen;
  logic        alloc_valid;
  logic [6:0]  alloc_entry;
  logic [6:0]  alloc_id;
  logic [3:0]  alloc_targets;
  logic        intake_read;
  logic [2:0]  intake_type;
  logic [45:0] intake_addr;

  // entries
  logic [127:0] complete;
  logic         release_valid;
  logic [6:0]   release_entry;
  logic [3:0]   pending_any;
  logic         tick;
  logic [3:0]   grant_wait;
  logic [3:0]   hold_ports;
  logic [27:0]  lookup_index;
  logic [7:0]   lookup_gen;
  logic [7:0]   lookup_retries;
  logic [3:0]   lookup_pending;
  logic [3:0]   lookup_live;
  logic [3:0]   lookup_received;
  logic [27:0]  lookup_id;

  // scoreboards
  logic [3:0]   reissue_read;
  logic [6:0]   reissue_entry;
  logic [3:0]   reissue_grant;
  logic         reissue_serve_valid;
  logic [6:0]   reissue_serve_entry;
  logic [3:0]   check_data;
  logic [27:0]  check_entry;
  logic [23:0]  check_owner;
  logic [3:0]   check_live;
  logic [3:0]   check_in_life;
  logic [3:0]   check_received;
  logic [27:0]  check_id;
  logic [3:0]   done_valid;
  logic [27:0]  done_entry;
  logic [3:0]   applied_valid;
  logic [27:0]  applied_entry;
  logic [3:0]   applied_shared;
  logic [3:0]   check_ack;
  logic [3:0]   check_write;
  logic [255:0] check_cores;
  logic [3:0]   check_reissue;
  logic [255:0] check_owed;
  logic [3:0]   check_pending;
  logic [7:0]   check_gen;
  logic [7:0]   check_retries;
  logic [3:0]   scoreboard_busy;

  // owner data
  logic [3:0]   accept_valid;
  logic [3:0]   acc_valid;
  logic [3:0]   acc_keep;
  logic [27:0]  acc_id;
  logic [27:0]  acc_entry;
  logic         written_valid;
  logic [6:0]   written_entry;
  logic         databuf_idle;
  logic         rsp_dat_credit_seen;

  // combiner
  logic         slow_valid;
  logic [6:0]   slow_entry;
  logic [3:0]   slow_mask;
  logic         slow_error;
  logic [4:0]   ending_valid;
  logic [34:0]  ending_entry;
  logic         group_valid;
  logic [6:0]   group_entry;
  logic         take_group;
  logic         queue_valid;
  logic [6:0]   queue_entry;
  logic         queue_empty;
  logic         queue_pop;
  logic         combiner_busy;

  // reissue
  logic [3:0]   reserve;
  logic         issue_valid;
  logic [1:0]   issue_port;
  logic [6:0]   issue_entry;
  logic [1:0]   issue_gen;
  logic [2:0]   issue_type;
  logic [45:0]  issue_addr;
  logic [63:0]  issue_cores;
  logic         error_valid;
  logic [6:0]   error_entry;
  logic [3:0]   reissue_port_busy;
  logic         reissue_busy;

  // response
  logic [6:0]   select_entry;
  logic [6:0]   field_id;
  logic [1:0]   field_status;
  logic         field_data;
  logic [5:0]   field_owner;
  logic [1:0]   field_die;
  logic [3:0]   field_shared;
  logic [7:0]   field_retries;
  logic         sent_valid;
  logic         response_busy;

  // own chains are stitched in the layout; tied low until then, as in the
  // partition, so no port-to-port path is left behind
  assign scan_out[9:8] = '0;

  helenium_clocking u_clocking (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_enable_next (core_enable_next),
    .data_enable_next (data_enable_next),
    .cfg_clk          (cfg_clk),
    .axi_clk          (axi_clk),
    .cfg_edge_next    (cfg_edge_next),
    .clk_core         (clk_core),
    .clk_data         (clk_data),
    .rst_core         (rst_core),
    .rst_cfg          (rst_cfg)
  );

  helenium_cfg_regs #(
    .ENTRIES (ENTRIES)
  ) u_cfg_regs (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_core       (rst_core),
    .rst_cfg        (rst_cfg),
    .cfg_edge_next  (cfg_edge_next),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .count_drop     (count_drop),
    .count_reissue  (count_reissue),
    .count_error    (count_error),
    .entries_in_use (entries_in_use),
    .lnk_rst        (ack_lnk_rst),
    .cfg_gating     (cfg_gating),
    .cfg_timeout    (cfg_timeout),
    .cfg_retry      (cfg_retry)
  );

  // settings in the core domain
  // They are copied only at clk edges that cfg_clk does not share, so a write
  // reaches every core flop one edge after the register changes, in simulation
  // and in the layout alike.
  always_ff @(posedge clk) begin
    if (!cfg_edge_next) begin
      core_gating <= cfg_gating;
      core_timeout <= cfg_timeout;
      core_retry <= cfg_retry;
    end
  end

  // The configuration registers take their reset on the first cfg_clk edges
  // after a core reset, so the tick period reads as 0 (acting as 16) until then.
  assign timeout_setting = settled ? core_timeout : 16'd0;

  // request intake
  helenium_intake u_intake (
    .clk           (clk),
    .clk_core      (clk_core),
    .rst           (rst_core),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .free_pop      (free_pop),
    .command_free  (command_free),
    .reserve       (reserve),
    .alloc_room    (alloc_room),
    .port_block    (port_block),
    .answer_room   (answer_room),
    .answer_push   (answer_push),
    .answer_id     (answer_id),
    .answer_reject (answer_reject),
    .new_valid     (new_valid),
    .new_type      (new_type),
    .new_addr      (new_addr),
    .new_mask      (new_mask),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_id      (alloc_id),
    .alloc_targets (alloc_targets),
    .read_enable   (intake_read),
    .read_entry    (reissue_entry),
    .read_type     (intake_type),
    .read_addr     (intake_addr),
    .busy          (intake_busy)
  );

  helenium_freelist #(
    .ENTRIES (ENTRIES)
  ) u_freelist (
    .clk        (clk_core),
    .rst        (rst_core),
    .push_valid (release_valid),
    .push_entry (release_entry),
    .pop        (free_pop),
    .head_valid (free_valid),
    .head_entry (free_entry)
  );

  helenium_snoop_issue u_snoop_issue (
    .clk          (clk_core),
    .rst          (rst_core),
    .new_valid    (new_valid),
    .new_entry    (free_entry),
    .new_gen      (new_gen),
    .new_type     (new_type),
    .new_addr     (new_addr),
    .new_mask     (new_mask),
    .issue_valid  (issue_valid),
    .issue_port   (issue_port),
    .issue_entry  (issue_entry),
    .issue_gen    (issue_gen),
    .issue_type   (issue_type),
    .issue_addr   (issue_addr),
    .issue_cores  (issue_cores),
    .slow_valid   (slow_valid),
    .slow_entry   (slow_entry),
    .slow_mask    (slow_mask),
    .lnk_rst      (ack_lnk_rst),
    .snp_ready    (snp_ready),
    .snp_valid    (snp_valid),
    .snp_reissue  (snp_reissue),
    .snp_entry    (snp_entry),
    .snp_gen      (snp_gen),
    .snp_type     (snp_type),
    .snp_addr     (snp_addr),
    .snp_cores    (snp_cores),
    .command_free (command_free)
  );

  // per-entry state
  // The tick count runs on the free-running clock, so that its phase never
  // depends on how long the gate was closed. Acks queued behind a data ack
  // that waits for its grant wait with it, so the count pauses while a port
  // waits that an entry in its hold has snooped.
  assign grant_wait = dat_req & ~dat_gnt;

  helenium_tick u_tick (
    .clk         (clk),
    .rst         (rst_core),
    .cfg_timeout (timeout_setting),
    .pause       (|(grant_wait & hold_ports)),
    .tick        (tick)
  );

  helenium_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk              (clk_core),
    .rst              (rst_core),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_id         (alloc_id),
    .alloc_targets    (alloc_targets),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .applied_valid    (applied_valid),
    .applied_entry    (applied_entry),
    .applied_shared   (applied_shared),
    .slow_valid       (slow_valid),
    .slow_entry       (slow_entry),
    .slow_mask        (slow_mask),
    .slow_error       (slow_error),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .issue_port       (issue_port),
    .accept_valid     (accept_valid),
    .accept_entry     (check_entry),
    .accept_owner     (check_owner),
    .written_valid    (written_valid),
    .written_entry    (written_entry),
    .sent_valid       (sent_valid),
    .sent_entry       (select_entry),
    .tick             (tick),
    .hold_ports       (hold_ports),
    .asked_valid      (rty_valid),
    .asked_entry      (rty_entry),
    .serve_valid      (reissue_serve_valid),
    .serve_entry      (reissue_serve_entry),
    .port_index       (lookup_index),
    .port_gen         (lookup_gen),
    .port_retries     (lookup_retries),
    .port_pending     (lookup_pending),
    .port_live        (lookup_live),
    .port_received    (lookup_received),
    .port_id          (lookup_id),
    .head_index       (free_entry),
    .head_gen         (new_gen),
    .response_index   (select_entry),
    .response_id      (field_id),
    .response_status  (field_status),
    .response_data    (field_data),
    .response_owner   (field_owner),
    .response_die     (field_die),
    .response_shared  (field_shared),
    .response_retries (field_retries),
    .complete         (complete),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .in_use           (entries_in_use),
    .pending_any      (pending_any)
  );

  // scoreboards
  for (genvar port = 0; port < 4; port++) begin : g_scoreboard
    helenium_scoreboard #(
      .ENTRIES (ENTRIES)
    ) u_scoreboard (
      .clk             (clk),
      .clk_core        (clk_core),
      .rst             (rst_core),
      .ack_valid       (ack_valid[port]),
      .ack_entry       (ack_entry[7*port +: 7]),
      .ack_gen         (ack_gen[2*port +: 2]),
      .ack_cores       (ack_cores[64*port +: 64]),
      .ack_owner       (ack_owner[6*port +: 6]),
      .ack_state       (ack_state[2*port +: 2]),
      .ack_data        (ack_data[port]),
      .alloc_push      (new_valid[port]),
      .alloc_entry     (free_entry),
      .alloc_clusters  (new_mask[8*port +: 8]),
      .alloc_room      (alloc_room[port]),
      .reissue_read    (reissue_read[port]),
      .reissue_entry   (reissue_entry),
      .reissue_grant   (reissue_grant[port]),
      .lookup_index    (lookup_index[7*port +: 7]),
      .lookup_gen      (lookup_gen[2*port +: 2]),
      .lookup_retries  (lookup_retries[2*port +: 2]),
      .lookup_pending  (lookup_pending[port]),
      .lookup_live     (lookup_live[port]),
      .lookup_received (lookup_received[port]),
      .lookup_id       (lookup_id[7*port +: 7]),
      .ending_valid    (ending_valid),
      .ending_entry    (ending_entry),
      .issue_valid     (issue_valid && issue_port == 2'(port)),
      .issue_entry     (issue_entry),
      .accept_valid    (accept_valid),
      .accept_entry    (check_entry),
      .check_data      (check_data[port]),
      .check_entry     (check_entry[7*port +: 7]),
      .check_owner     (check_owner[6*port +: 6]),
      .check_live      (check_live[port]),
      .in_life         (check_in_life[port]),
      .check_received  (check_received[port]),
      .check_id        (check_id[7*port +: 7]),
      .done_valid      (done_valid[port]),
      .done_entry      (done_entry[7*port +: 7]),
      .applied_valid   (applied_valid[port]),
      .applied_entry   (applied_entry[7*port +: 7]),
      .applied_shared  (applied_shared[port]),
      .drop            (count_drop[port]),
      .check_ack       (check_ack[port]),
      .check_write     (check_write[port]),
      .check_cores     (check_cores[64*port +: 64]),
      .check_reissue   (check_reissue[port]),
      .check_owed      (check_owed[64*port +: 64]),
      .check_pending   (check_pending[port]),
      .check_gen       (check_gen[2*port +: 2]),
      .check_retries   (check_retries[2*port +: 2]),
      .busy            (scoreboard_busy[port])
    );
  end

  // owner data acceptance
  helenium_acceptance u_acceptance (
    .clk            (clk_core),
    .rst            (rst_core),
    .check_data     (check_data),
    .check_entry    (check_entry),
    .check_live     (check_live),
    .check_in_life  (check_in_life),
    .check_received (check_received),
    .check_id       (check_id),
    .accept_valid   (accept_valid),
    .acc_valid      (acc_valid),
    .acc_keep       (acc_keep),
    .acc_id         (acc_id),
    .acc_entry      (acc_entry)
  );

  // completion
  helenium_combiner #(
    .ENTRIES (ENTRIES)
  ) u_combiner (
    .clk          (clk),
    .clk_core     (clk_core),
    .rst          (rst_core),
    .done_valid   (done_valid),
    .done_entry   (done_entry),
    .error_valid  (error_valid),
    .error_entry  (error_entry),
    .ack_lnk_rst  (ack_lnk_rst),
    .pending_any  (pending_any),
    .complete     (complete),
    .slow_valid   (slow_valid),
    .slow_entry   (slow_entry),
    .slow_mask    (slow_mask),
    .slow_error   (slow_error),
    .count_error  (count_error),
    .ending_valid (ending_valid),
    .ending_entry (ending_entry),
    .group_valid  (group_valid),
    .group_entry  (group_entry),
    .take_group   (take_group),
    .queue_valid  (queue_valid),
    .queue_entry  (queue_entry),
    .queue_empty  (queue_empty),
    .queue_pop    (queue_pop),
    .port_block   (port_block),
    .busy         (combiner_busy)
  );

  // reissue
  helenium_reissue u_reissue (
    .clk             (clk_core),
    .rst             (rst_core),
    .cfg_retry       (core_retry),
    .rty_valid       (rty_valid),
    .rty_ready       (rty_ready),
    .rty_entry       (rty_entry),
    .rty_clr         (rty_clr),
    .rty_clr_entry   (rty_clr_entry),
    .read_request    (reissue_read),
    .read_entry      (reissue_entry),
    .read_grant      (reissue_grant),
    .read_done       (check_reissue),
    .read_owed       (check_owed),
    .read_pending    (check_pending),
    .read_gen        (check_gen),
    .read_retries    (check_retries),
    .intake_read     (intake_read),
    .intake_type     (intake_type),
    .intake_addr     (intake_addr),
    .done_valid      (done_valid),
    .done_entry      (done_entry),
    .ack_valid       (check_ack),
    .write_valid     (check_write),
    .write_entry     (check_entry),
    .write_cores     (check_cores),
    .slow_valid      (slow_valid),
    .slow_entry      (slow_entry),
    .slow_mask       (slow_mask),
    .port_block      (port_block),
    .command_free    (command_free),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .reserve         (reserve),
    .issue_valid     (issue_valid),
    .issue_port      (issue_port),
    .issue_entry     (issue_entry),
    .issue_gen       (issue_gen),
    .issue_type      (issue_type),
    .issue_addr      (issue_addr),
    .issue_cores     (issue_cores),
    .count_reissue   (count_reissue),
    .error_valid     (error_valid),
    .error_entry     (error_entry),
    .ack_hold        (ack_hold),
    .serve_valid     (reissue_serve_valid),
    .serve_entry     (reissue_serve_entry),
    .busy_port       (reissue_port_busy),
    .busy            (reissue_busy)
  );

  // response output
  helenium_response u_response (
    .clk           (clk),
    .clk_core      (clk_core),
    .rst           (rst_core),
    .rsp_credit    (rsp_credit),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .group_valid   (group_valid),
    .group_entry   (group_entry),
    .take_group    (take_group),
    .queue_valid   (queue_valid),
    .queue_entry   (queue_entry),
    .queue_empty   (queue_empty),
    .queue_pop     (queue_pop),
    .select_entry  (select_entry),
    .field_id      (field_id),
    .field_status  (field_status),
    .field_data    (field_data),
    .field_owner   (field_owner),
    .field_die     (field_die),
    .field_shared  (field_shared),
    .field_retries (field_retries),
    .sent_valid    (sent_valid),
    .answer_push   (answer_push),
    .answer_id     (answer_id),
    .answer_reject (answer_reject),
    .answer_room   (answer_room),
    .busy          (response_busy)
  );

  // forwarded-data buffer
  // Beat credits are sampled on the free-running clock and reach the buffer a
  // cycle later, because the buffer's own counter stops with its gate.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      rsp_dat_credit_seen <= 1'b0;
    end else begin
      rsp_dat_credit_seen <= rsp_dat_credit;
    end
  end

  helenium_databuf u_databuf (
    .clk            (clk),
    .clk_data       (clk_data),
    .rst_core       (rst_core),
    .dat_req        (dat_req),
    .dat_gnt        (dat_gnt),
    .dat_valid      (dat_valid),
    .dat_last       (dat_last),
    .dat_data       (dat_data),
    .acc_valid      (acc_valid),
    .acc_keep       (acc_keep),
    .acc_id         (acc_id),
    .acc_entry      (acc_entry),
    .done_valid     (written_valid),
    .done_entry     (written_entry),
    .rsp_dat_valid  (rsp_dat_valid),
    .rsp_dat_data   (rsp_dat_data),
    .rsp_dat_id     (rsp_dat_id),
    .rsp_dat_last   (rsp_dat_last),
    .rsp_dat_credit (rsp_dat_credit_seen),
    .idle           (databuf_idle)
  );

  // regional gate enables
  helenium_gate_predict u_gate_predict (
    .clk                 (clk),
    .rst                 (rst_core),
    .cfg_gating          (core_gating),
    .req_valid           (req_valid),
    .rsp_credit          (rsp_credit),
    .intake_busy         (intake_busy),
    .entries_in_use      (entries_in_use),
    .command_valid       (snp_valid),
    .ack_valid           (ack_valid),
    .rty_valid           (rty_valid),
    .scoreboard_busy     (scoreboard_busy),
    .acc_valid           (acc_valid),
    .reissue_busy        (reissue_busy),
    .combiner_busy       (combiner_busy),
    .response_busy       (response_busy),
    .databuf_idle        (databuf_idle),
    .dat_req             (dat_req),
    .rsp_dat_credit      (rsp_dat_credit),
    .rsp_dat_credit_seen (rsp_dat_credit_seen),
    .pending_any         (pending_any),
    .reissue_port_busy   (reissue_port_busy),
    .settled             (settled),
    .core_enable_next    (core_enable_next),
    .data_enable_next    (data_enable_next),
    .gate_en             (gate_en)
  );

  // link ports
  helenium_port u_port0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_en       (gate_en[0]),
    .snp_valid     (snp_valid[0]),
    .snp_ready     (snp_ready[0]),
    .snp_reissue   (snp_reissue[0]),
    .snp_entry     (snp_entry[6:0]),
    .snp_gen       (snp_gen[1:0]),
    .snp_type      (snp_type[2:0]),
    .snp_addr      (snp_addr[45:0]),
    .snp_cores     (snp_cores[63:0]),
    .ack_valid     (ack_valid[0]),
    .ack_entry     (ack_entry[6:0]),
    .ack_gen       (ack_gen[1:0]),
    .ack_cores     (ack_cores[63:0]),
    .ack_owner     (ack_owner[5:0]),
    .ack_state     (ack_state[1:0]),
    .ack_data      (ack_data[0]),
    .ack_lnk_rst   (ack_lnk_rst[0]),
    .ack_hold      (ack_hold[0]),
    .dat_req       (dat_req[0]),
    .dat_gnt       (dat_gnt[0]),
    .dat_valid     (dat_valid[0]),
    .dat_last      (dat_last[0]),
    .dat_data      (dat_data[255:0]),
    .rty_valid     (rty_valid[0]),
    .rty_ready     (rty_ready[0]),
    .rty_entry     (rty_entry[6:0]),
    .rty_clr       (rty_clr[0]),
    .rty_clr_entry (rty_clr_entry[6:0]),
    .cfg_timeout   (timeout_setting),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .lnk_clk       (p0_lnk_clk),
    .lnk_rst_n     (p0_lnk_rst_n),
    .tx_valid      (p0_tx_valid),
    .tx_ready      (p0_tx_ready),
    .tx_data       (p0_tx_data),
    .rx_valid      (p0_rx_valid),
    .rx_ready      (p0_rx_ready),
    .rx_data       (p0_rx_data),
    .rx_rst_req    (p0_rx_rst_req)
  );

  helenium_port u_port1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_en       (gate_en[1]),
    .snp_valid     (snp_valid[1]),
    .snp_ready     (snp_ready[1]),
    .snp_reissue   (snp_reissue[1]),
    .snp_entry     (snp_entry[13:7]),
    .snp_gen       (snp_gen[3:2]),
    .snp_type      (snp_type[5:3]),
    .snp_addr      (snp_addr[91:46]),
    .snp_cores     (snp_cores[127:64]),
    .ack_valid     (ack_valid[1]),
    .ack_entry     (ack_entry[13:7]),
    .ack_gen       (ack_gen[3:2]),
    .ack_cores     (ack_cores[127:64]),
    .ack_owner     (ack_owner[11:6]),
    .ack_state     (ack_state[3:2]),
    .ack_data      (ack_data[1]),
    .ack_lnk_rst   (ack_lnk_rst[1]),
    .ack_hold      (ack_hold[1]),
    .dat_req       (dat_req[1]),
    .dat_gnt       (dat_gnt[1]),
    .dat_valid     (dat_valid[1]),
    .dat_last      (dat_last[1]),
    .dat_data      (dat_data[511:256]),
    .rty_valid     (rty_valid[1]),
    .rty_ready     (rty_ready[1]),
    .rty_entry     (rty_entry[13:7]),
    .rty_clr       (rty_clr[1]),
    .rty_clr_entry (rty_clr_entry[13:7]),
    .cfg_timeout   (timeout_setting),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .lnk_clk       (p1_lnk_clk),
    .lnk_rst_n     (p1_lnk_rst_n),
    .tx_valid      (p1_tx_valid),
    .tx_ready      (p1_tx_ready),
    .tx_data       (p1_tx_data),
    .rx_valid      (p1_rx_valid),
    .rx_ready      (p1_rx_ready),
    .rx_data       (p1_rx_data),
    .rx_rst_req    (p1_rx_rst_req)
  );

  helenium_port u_port2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_en       (gate_en[2]),
    .snp_valid     (snp_valid[2]),
    .snp_ready     (snp_ready[2]),
    .snp_reissue   (snp_reissue[2]),
    .snp_entry     (snp_entry[20:14]),
    .snp_gen       (snp_gen[5:4]),
    .snp_type      (snp_type[8:6]),
    .snp_addr      (snp_addr[137:92]),
    .snp_cores     (snp_cores[191:128]),
    .ack_valid     (ack_valid[2]),
    .ack_entry     (ack_entry[20:14]),
    .ack_gen       (ack_gen[5:4]),
    .ack_cores     (ack_cores[191:128]),
    .ack_owner     (ack_owner[17:12]),
    .ack_state     (ack_state[5:4]),
    .ack_data      (ack_data[2]),
    .ack_lnk_rst   (ack_lnk_rst[2]),
    .ack_hold      (ack_hold[2]),
    .dat_req       (dat_req[2]),
    .dat_gnt       (dat_gnt[2]),
    .dat_valid     (dat_valid[2]),
    .dat_last      (dat_last[2]),
    .dat_data      (dat_data[767:512]),
    .rty_valid     (rty_valid[2]),
    .rty_ready     (rty_ready[2]),
    .rty_entry     (rty_entry[20:14]),
    .rty_clr       (rty_clr[2]),
    .rty_clr_entry (rty_clr_entry[20:14]),
    .cfg_timeout   (timeout_setting),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lnk_clk       (p2_lnk_clk),
    .lnk_rst_n     (p2_lnk_rst_n),
    .tx_valid      (p2_tx_valid),
    .tx_ready      (p2_tx_ready),
    .tx_data       (p2_tx_data),
    .rx_valid      (p2_rx_valid),
    .rx_ready      (p2_rx_ready),
    .rx_data       (p2_rx_data),
    .rx_rst_req    (p2_rx_rst_req)
  );

  helenium_port u_port3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_en       (gate_en[3]),
    .snp_valid     (snp_valid[3]),
    .snp_ready     (snp_ready[3]),
    .snp_reissue   (snp_reissue[3]),
    .snp_entry     (snp_entry[27:21]),
    .snp_gen       (snp_gen[7:6]),
    .snp_type      (snp_type[11:9]),
    .snp_addr      (snp_addr[183:138]),
    .snp_cores     (snp_cores[255:192]),
    .ack_valid     (ack_valid[3]),
    .ack_entry     (ack_entry[27:21]),
    .ack_gen       (ack_gen[7:6]),
    .ack_cores     (ack_cores[255:192]),
    .ack_owner     (ack_owner[23:18]),
    .ack_state     (ack_state[7:6]),
    .ack_data      (ack_data[3]),
    .ack_lnk_rst   (ack_lnk_rst[3]),
    .ack_hold      (ack_hold[3]),
    .dat_req       (dat_req[3]),
    .dat_gnt       (dat_gnt[3]),
    .dat_valid     (dat_valid[3]),
    .dat_last      (dat_last[3]),
    .dat_data      (dat_data[1023:768]),
    .rty_valid     (rty_valid[3]),
    .rty_ready     (rty_ready[3]),
    .rty_entry     (rty_entry[27:21]),
    .rty_clr       (rty_clr[3]),
    .rty_clr_entry (rty_clr_entry[27:21]),
    .cfg_timeout   (timeout_setting),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lnk_clk       (p3_lnk_clk),
    .lnk_rst_n     (p3_lnk_rst_n),
    .tx_valid      (p3_tx_valid),
    .tx_ready      (p3_tx_ready),
    .tx_data       (p3_tx_data),
    .rx_valid      (p3_rx_valid),
    .rx_ready      (p3_rx_ready),
    .rx_data       (p3_rx_data),
    .rx_rst_req    (p3_rx_rst_req)
  );

endmodule
