module helenium_combiner #(
  parameter int ENTRIES = 128
) (
  input  logic         clk,
  input  logic         clk_core,
  input  logic         rst,

  input  logic [3:0]   done_valid,
  input  logic [27:0]  done_entry,
  input  logic         error_valid,
  input  logic [6:0]   error_entry,
  input  logic [3:0]   ack_lnk_rst,
  input  logic [3:0]   pending_any,
  input  logic [127:0] complete,

  output logic         slow_valid,
  output logic [6:0]   slow_entry,
  output logic [3:0]   slow_mask,
  output logic         slow_error,
  output logic         count_error,

  output logic [4:0]   ending_valid,
  output logic [34:0]  ending_entry,

  output logic         group_valid,
  output logic [6:0]   group_entry,
  input  logic         take_group,
  output logic         queue_valid,
  output logic [6:0]   queue_entry,
  output logic         queue_empty,
  input  logic         queue_pop,

  output logic [3:0]   port_block,
  output logic         busy
);

  logic       scan_valid;
  logic [6:0] scan_entry;
  logic [3:0] scan_mask;
  logic [4:0]  member;
  logic [4:0]  waiting_valid;
  logic [34:0] waiting_entry;
  logic        link_change;

  // errors ahead of the scan
  // The scan runs on the free-running clock, because a link reset can arrive
  // while the core region is idle and the gate opens only for the edge after.
  helenium_combiner_scan #(
    .ENTRIES (ENTRIES)
  ) u_scan (
    .clk         (clk),
    .rst         (rst),
    .ack_lnk_rst (ack_lnk_rst),
    .pending_any (pending_any),
    .stall       (error_valid),
    .scan_valid  (scan_valid),
    .scan_entry  (scan_entry),
    .scan_mask   (scan_mask),
    .port_block  (port_block),
    .link_change (link_change)
  );

  assign slow_valid = error_valid || scan_valid;
  assign slow_entry = error_valid ? error_entry : scan_entry;
  assign slow_mask = error_valid ? 4'hf : scan_mask;
  assign slow_error = error_valid;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      count_error <= 1'b0;
    end else begin
      count_error <= error_valid && complete[error_entry];
    end
  end

  // completions on this edge
  assign ending_entry = {slow_entry, done_entry};

  always_comb begin
    logic [4:0] source_valid;
    source_valid = {slow_valid, done_valid};
    for (int source = 0; source < 5; source++) begin
      member[source] = source_valid[source] && complete[ending_entry[7*source +: 7]];
      for (int earlier = 0; earlier < source; earlier++) begin
        if (source_valid[earlier] && ending_entry[7*earlier +: 7] == ending_entry[7*source +: 7]) begin
          member[source] = 1'b0;
        end
      end
    end
  end

  assign ending_valid = member;

  // The completions of a cycle are registered first. With the queue empty,
  // the response stage takes the first of them directly, and the rest are
  // queued behind it in completion order.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      waiting_valid <= 5'd0;
    end else begin
      waiting_valid <= member;
    end
  end

  always_ff @(posedge clk_core) begin
    waiting_entry <= ending_entry;
  end

  always_comb begin
    group_entry = waiting_entry[6:0];
    for (int source = 4; source >= 0; source--) begin
      if (waiting_valid[source]) begin
        group_entry = waiting_entry[7*source +: 7];
      end
    end
  end

  assign group_valid = |waiting_valid;

  helenium_combiner_queue #(
    .ENTRIES (ENTRIES),
    .SOURCES (5)
  ) u_queue (
    .clk        (clk_core),
    .rst        (rst),
    .push_valid (waiting_valid),
    .push_entry (waiting_entry),
    .skip_first (take_group),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_entry (queue_entry),
    .empty      (queue_empty)
  );

  assign busy = slow_valid || |waiting_valid || !queue_empty || link_change || count_error;

endmodule
