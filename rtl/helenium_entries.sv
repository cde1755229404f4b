module helenium_entries #(
  parameter int ENTRIES = 128
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          alloc_valid,
  input  logic [6:0]    alloc_entry,
  input  logic [6:0]    alloc_id,
  input  logic [3:0]    alloc_targets,

  input  logic [3:0]    done_valid,
  input  logic [27:0]   done_entry,
  input  logic [3:0]    applied_valid,
  input  logic [27:0]   applied_entry,
  input  logic [3:0]    applied_shared,

  input  logic          slow_valid,
  input  logic [6:0]    slow_entry,
  input  logic [3:0]    slow_mask,
  input  logic          slow_error,

  input  logic          issue_valid,
  input  logic [6:0]    issue_entry,
  input  logic [1:0]    issue_port,

  input  logic [3:0]    accept_valid,
  input  logic [27:0]   accept_entry,
  input  logic [23:0]   accept_owner,
  input  logic          written_valid,
  input  logic [6:0]    written_entry,

  input  logic          sent_valid,
  input  logic [6:0]    sent_entry,
  input  logic          tick,
  output logic [3:0]    hold_ports,

  input  logic [3:0]    asked_valid,
  input  logic [27:0]   asked_entry,
  input  logic          serve_valid,
  input  logic [6:0]    serve_entry,

  input  logic [27:0]   port_index,
  output logic [7:0]    port_gen,
  output logic [7:0]    port_retries,
  output logic [3:0]    port_pending,
  output logic [3:0]    port_live,
  output logic [3:0]    port_received,
  output logic [27:0]   port_id,

  input  logic [6:0]    head_index,
  output logic [7:0]    head_gen,

  input  logic [6:0]    response_index,
  output logic [6:0]    response_id,
  output logic [1:0]    response_status,
  output logic          response_data,
  output logic [5:0]    response_owner,
  output logic [1:0]    response_die,
  output logic [3:0]    response_shared,
  output logic [7:0]    response_retries,

  output logic [127:0]  complete,
  output logic          release_valid,
  output logic [6:0]    release_entry,
  output logic [7:0]    in_use,
  output logic [3:0]    pending_any
);

  localparam int SLOTS = 128;

  logic [SLOTS-1:0] alloc_hot;
  logic [SLOTS-1:0] done_hot [4];
  logic [SLOTS-1:0] applied_hot [4];
  logic [SLOTS-1:0] accept_hot [4];
  logic [SLOTS-1:0] slow_hot;
  logic [SLOTS-1:0] issue_hot;
  logic [SLOTS-1:0] written_hot;
  logic [SLOTS-1:0] sent_hot;
  logic [SLOTS-1:0] release_hot;
  logic [SLOTS-1:0] asked_hot;
  logic [SLOTS-1:0] serve_hot;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] accept_any;
  logic [3:0]       issue_port_hot;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] received;
  logic [SLOTS-1:0] release_ready;
  logic [SLOTS-1:0] release_on_send;
  logic [3:0]       pending [SLOTS];
  logic [7:0]       gen [SLOTS];
  logic [7:0]       retries [SLOTS];
  logic [6:0]       id [SLOTS];
  logic [1:0]       status [SLOTS];
  logic [5:0]       owner [SLOTS];
  logic [1:0]       die [SLOTS];
  logic [3:0]       shared [SLOTS];
  logic [3:0]       entry_hold_ports [SLOTS];

  logic             pick_valid;
  logic [6:0]       pick_entry;
  logic             send_release;
  logic             release_counted;
  logic [3:0]       column_any;

  // event decoders
  assign alloc_hot = alloc_valid ? SLOTS'(1) << alloc_entry : '0;
  assign slow_hot = slow_valid ? SLOTS'(1) << slow_entry : '0;
  assign issue_hot = issue_valid ? SLOTS'(1) << issue_entry : '0;
  assign written_hot = written_valid ? SLOTS'(1) << written_entry : '0;
  assign sent_hot = sent_valid ? SLOTS'(1) << sent_entry : '0;
  assign release_hot = release_valid ? SLOTS'(1) << release_entry : '0;
  assign issue_port_hot = 4'(1) << issue_port;

  for (genvar port = 0; port < 4; port++) begin : g_port_hot
    assign done_hot[port] = done_valid[port] ? SLOTS'(1) << done_entry[7*port +: 7] : '0;
    assign applied_hot[port] = (applied_valid[port] && applied_shared[port]) ? SLOTS'(1) << applied_entry[7*port +: 7] : '0;
    assign accept_hot[port] = accept_valid[port] ? SLOTS'(1) << accept_entry[7*port +: 7] : '0;
  end

  // per-entry registers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    if (slot < ENTRIES) begin : g_entry
      logic [3:0] done_bits;
      logic [3:0] accept_bits;
      logic [3:0] applied_bits;

      for (genvar port = 0; port < 4; port++) begin : g_bits
        assign done_bits[port] = done_hot[port][slot];
        assign accept_bits[port] = accept_hot[port][slot];
        assign applied_bits[port] = applied_hot[port][slot];
      end

      helenium_entry u_entry (
        .clk            (clk),
        .rst            (rst),
        .alloc          (alloc_hot[slot]),
        .alloc_id       (alloc_id),
        .alloc_targets  (alloc_targets),
        .done           (done_bits),
        .slow           (slow_hot[slot]),
        .slow_mask      (slow_mask),
        .slow_error     (slow_error),
        .issue          (issue_hot[slot] ? issue_port_hot : 4'd0),
        .accept         (accept_bits),
        .accept_owner   (accept_owner),
        .applied_shared (applied_bits),
        .written        (written_hot[slot]),
        .sent           (sent_hot[slot]),
        .tick           (tick),
        .hold_ports     (entry_hold_ports[slot]),
        .release_now    (release_hot[slot]),
        .busy           (busy[slot]),
        .live           (live[slot]),
        .pending        (pending[slot]),
        .gen            (gen[slot]),
        .retries        (retries[slot]),
        .id             (id[slot]),
        .status         (status[slot]),
        .received       (received[slot]),
        .owner          (owner[slot]),
        .die            (die[slot]),
        .shared         (shared[slot]),
        .complete       (complete[slot]),
        .release_ready  (release_ready[slot]),
        .release_on_send (release_on_send[slot])
      );
    end else begin : g_unused
      assign busy[slot] = 1'b0;
      assign live[slot] = 1'b0;
      assign pending[slot] = 4'd0;
      assign gen[slot] = 8'd0;
      assign retries[slot] = 8'd0;
      assign id[slot] = 7'd0;
      assign status[slot] = 2'd0;
      assign received[slot] = 1'b0;
      assign owner[slot] = 6'd0;
      assign die[slot] = 2'd0;
      assign shared[slot] = 4'd0;
      assign complete[slot] = 1'b0;
      assign release_ready[slot] = 1'b0;
      assign release_on_send[slot] = 1'b0;
      assign entry_hold_ports[slot] = 4'd0;
    end
  end

  // ports that an entry in its hold has snooped
  always_comb begin
    hold_ports = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hold_ports = hold_ports | entry_hold_ports[slot];
    end
  end

  // scoreboard lookups
  for (genvar port = 0; port < 4; port++) begin : g_port_lookup
    logic [6:0] index;

    assign index = port_index[7*port +: 7];
    assign port_gen[2*port +: 2] = gen[index][2*port +: 2];
    assign port_retries[2*port +: 2] = retries[index][2*port +: 2];
    assign port_pending[port] = pending[index][port];
    assign port_live[port] = live[index];
    assign port_received[port] = received[index];
    assign port_id[7*port +: 7] = id[index];
  end

  // head entry generations
  assign head_gen = gen[head_index];

  // response fields
  assign response_id = id[response_index];
  assign response_status = status[response_index];
  assign response_data = received[response_index];
  assign response_owner = owner[response_index];
  assign response_die = die[response_index];
  assign response_shared = shared[response_index];
  assign response_retries = retries[response_index];

  // entries kept for a reissue request
  // A partition never withdraws a reissue request, so one raised before its
  // entry ended can still be waiting, and the reissue unit reads the entry's
  // owed cores some cycles after it takes the request. The entry is kept
  // from the request until the unit has dropped it, because once handed to
  // a new request the old one would reissue the new request early.
  always_comb begin
    asked_hot = '0;
    for (int port = 0; port < 4; port++) begin
      asked_hot = asked_hot | (asked_valid[port] ? SLOTS'(1) << asked_entry[7*port +: 7] : '0);
    end
  end

  assign serve_hot = serve_valid ? SLOTS'(1) << serve_entry : '0;
  assign kept = asked_hot | serve_hot;
  assign accept_any = accept_hot[0] | accept_hot[1] | accept_hot[2] | accept_hot[3];

  // release, one entry a cycle
  // The pick is registered and its entry is masked for the cycle in which it
  // leaves, which keeps the 128-wide search off the state update.
  helenium_pick #(
    .WIDTH (SLOTS)
  ) u_release_pick (
    .request (release_ready & ~release_hot & ~kept),
    .valid   (pick_valid),
    .index   (pick_entry)
  );

  // An entry that waits only for its response is released on the edge that
  // sends it, so that it can serve the next request one edge later. The pick
  // goes first, and an entry that loses to it is picked like the others.
  assign send_release = sent_valid && (release_on_send[sent_entry] && !kept[sent_entry] && !accept_any[sent_entry]);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pick_valid || send_release;
    end
  end

  always_ff @(posedge clk) begin
    release_entry <= pick_valid ? pick_entry : sent_entry;
  end

  // occupancy
  // A release is counted one edge late, which keeps STATUS on the timing of
  // the release pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_counted <= 1'b0;
    end else begin
      release_counted <= release_valid;
    end
  end

  always_comb begin
    column_any = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      column_any = column_any | pending[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= 8'd0;
      pending_any <= 4'd0;
    end else begin
      in_use <= in_use + 8'(alloc_valid) - 8'(release_counted);
      pending_any <= column_any;
    end
  end

  no_lost_busy : assert property (@(posedge clk) disable iff (rst) !(alloc_valid && busy[alloc_entry]));
  no_release_while_kept : assert property (@(posedge clk) disable iff (rst) !(release_valid && kept[release_entry]));

endmodule
