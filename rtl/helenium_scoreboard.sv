module helenium_scoreboard #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,

  // acks from the partition
  input  logic        ack_valid,
  input  logic [6:0]  ack_entry,
  input  logic [1:0]  ack_gen,
  input  logic [63:0] ack_cores,
  input  logic [5:0]  ack_owner,
  input  logic [1:0]  ack_state,
  input  logic        ack_data,

  // allocation writes
  input  logic        alloc_push,
  input  logic [6:0]  alloc_entry,
  input  logic [7:0]  alloc_clusters,
  output logic        alloc_room,

  // owed-mask reads for a reissue
  input  logic        reissue_read,
  input  logic [6:0]  reissue_entry,
  output logic        reissue_grant,

  // entry lookups at the read index
  output logic [6:0]  lookup_index,
  input  logic [1:0]  lookup_gen,
  input  logic [1:0]  lookup_retries,
  input  logic        lookup_pending,
  input  logic        lookup_live,
  input  logic        lookup_received,
  input  logic [6:0]  lookup_id,

  // entry changes on the coming edge
  input  logic [4:0]  ending_valid,
  input  logic [34:0] ending_entry,
  input  logic        issue_valid,
  input  logic [6:0]  issue_entry,
  input  logic [3:0]  accept_valid,
  input  logic [27:0] accept_entry,

  // ack under check, to the owner-data decision
  output logic        check_data,
  output logic [6:0]  check_entry,
  output logic [5:0]  check_owner,
  output logic        check_live,
  output logic        in_life,
  output logic        check_received,
  output logic [6:0]  check_id,

  // results
  output logic        done_valid,
  output logic [6:0]  done_entry,
  output logic        applied_valid,
  output logic [6:0]  applied_entry,
  output logic        applied_shared,
  output logic        drop,
  output logic        check_ack,
  output logic        check_write,
  output logic [63:0] check_cores,
  output logic        check_reissue,
  output logic [63:0] check_owed,
  output logic        check_pending,
  output logic [1:0]  check_gen,
  output logic [1:0]  check_retries,
  output logic        busy
);

  // four allocation slots absorb the bursts of ack write-backs that hold a
  // bank while one request every two cycles allocates on every port
  localparam int SLOTS = 4;

  // check stage
  logic        read_ack;
  logic        read_reissue;
  logic        ends_now;
  logic        reissued_now;
  logic        received_now;
  logic [SLOTS-1:0] alloc_hit;

  logic        check_valid;
  logic        check_was_live;
  logic        check_ends;
  logic        check_reissued;
  logic [1:0]  check_ack_gen;
  logic        check_shared;
  logic        hit_write;
  logic        hit_alloc;
  logic [7:0]  hit_clusters;
  logic [7:0]  lookup_clusters;
  logic        lookup_snooped;
  logic        check_snooped;

  // update stage
  logic [63:0] read_data [2];
  logic [63:0] bank_data;
  logic [63:0] owed;
  logic [63:0] remaining;
  logic        gen_ok;
  logic        applied;
  logic        write_valid;
  logic [63:0] write_copy;

  // allocation buffer
  logic [SLOTS-1:0] slot_valid;
  logic [6:0]       slot_entry [SLOTS];
  logic [7:0]       slot_clusters [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_merged;
  logic [SLOTS-1:0] slot_ended;
  logic [1:0]       bank_busy;
  logic [1:0]       bank_alloc;
  logic             bank_slot [SLOTS];
  logic [SLOTS-1:0] push_select;
  logic [6:0]       bank_alloc_entry [2];
  logic [7:0]       bank_alloc_clusters [2];

  // entries whose current life snooped this port
  logic [127:0]        snooped;
  logic [ENTRIES-1:0]  snooped_set;
  logic [ENTRIES-1:0]  snooped_clear;

  function automatic logic [63:0] expand(input logic [7:0] clusters);
    logic [63:0] cores;
    for (int cluster = 0; cluster < 8; cluster++) begin
      cores[8*cluster +: 8] = {8{clusters[cluster]}};
    end
    return cores;
  endfunction

  // read port, acks first
  assign read_ack = ack_valid;
  assign read_reissue = !ack_valid && reissue_read;
  assign reissue_grant = read_reissue;
  assign lookup_index = ack_valid ? ack_entry : reissue_entry;

  // changes on the coming edge
  always_comb begin
    ends_now = 1'b0;
    for (int source = 0; source < 5; source++) begin
      ends_now = ends_now | (ending_valid[source] && ending_entry[7*source +: 7] == lookup_index);
    end
    received_now = 1'b0;
    for (int port = 0; port < 4; port++) begin
      received_now = received_now | (accept_valid[port] && accept_entry[7*port +: 7] == lookup_index);
    end
  end

  assign reissued_now = issue_valid && issue_entry == lookup_index;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_alloc_hit
    assign alloc_hit[slot] = slot_valid[slot] && slot_entry[slot] == lookup_index;
  end

  // an entry is allocated once a life, so at most one slot can hit
  always_comb begin
    lookup_clusters = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_clusters = lookup_clusters | (alloc_hit[slot] ? slot_clusters[slot] : 8'd0);
    end
  end

  // A life snoops this port from its allocation push to its end. Acks and
  // lines of an entry that is live on other ports only are dropped, because
  // this port's word and generation still belong to an earlier life.
  assign snooped_set = alloc_push ? ENTRIES'(1) << alloc_entry : '0;

  always_comb begin
    snooped_clear = '0;
    for (int source = 0; source < 5; source++) begin
      snooped_clear = snooped_clear | (ending_valid[source] ? ENTRIES'(1) << ending_entry[7*source +: 7] : '0);
    end
  end

  for (genvar entry = 0; entry < 128; entry++) begin : g_snooped
    if (entry < ENTRIES) begin : g_entry
      always_ff @(posedge clk_core) begin
        if (rst) begin
          snooped[entry] <= 1'b0;
        end else if (snooped_set[entry]) begin
          snooped[entry] <= 1'b1;
        end else if (snooped_clear[entry]) begin
          snooped[entry] <= 1'b0;
        end
      end
    end else begin : g_unused
      assign snooped[entry] = 1'b0;
    end
  end

  assign lookup_snooped = snooped[lookup_index];

  // The check registers and the macros run on the free-running clock, because
  // an ack comes without warning and the gate only opens for the edge after.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_reissue <= 1'b0;
      check_data <= 1'b0;
    end else begin
      check_valid <= read_ack;
      check_reissue <= read_reissue;
      check_data <= read_ack && ack_data;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= lookup_index;
    check_cores <= ack_cores;
    check_owner <= ack_owner;
    check_shared <= ack_state == 2'd1;
    check_ack_gen <= ack_gen;
    check_was_live <= lookup_live;
    check_snooped <= lookup_snooped;
    check_ends <= ends_now;
    check_reissued <= reissued_now;
    check_received <= lookup_received || received_now;
    check_id <= lookup_id;
    check_pending <= lookup_pending;
    check_gen <= lookup_gen;
    check_retries <= lookup_retries;
    hit_write <= write_valid && check_entry == lookup_index;
    hit_alloc <= |alloc_hit;
    hit_clusters <= lookup_clusters;
  end

  // generation checks, on registered lookups
  assign check_live = check_was_live && check_snooped && !check_ends;
  assign gen_ok = check_valid && check_live && !check_reissued && check_ack_gen == check_gen;
  assign in_life = 2'(check_gen - check_ack_gen) <= check_retries;

  // owed mask with bypass
  assign bank_data = check_entry[0] ? read_data[1] : read_data[0];
  assign owed = hit_write ? write_copy : (hit_alloc ? expand(hit_clusters) : bank_data);
  assign remaining = owed & ~check_cores;
  assign applied = gen_ok && |(owed & check_cores);
  assign write_valid = gen_ok;
  assign check_owed = owed;
  assign check_write = write_valid;
  assign check_ack = check_valid;

  always_ff @(posedge clk_core) begin
    if (write_valid) begin
      write_copy <= remaining;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      done_valid <= 1'b0;
      applied_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      done_valid <= applied && (remaining == 64'd0);
      applied_valid <= applied;
      drop <= check_valid && !applied;
    end
  end

  always_ff @(posedge clk_core) begin
    done_entry <= check_entry;
    applied_shared <= check_shared;
  end

  assign applied_entry = done_entry;

  // An allocation write takes its bank only in a cycle without an ack there,
  // whether or not the ack is written back, which keeps the generation check
  // off the wide write-data select. The intake waits for room, so the buffer
  // cannot overflow.
  assign bank_busy[0] = check_valid && !check_entry[0];
  assign bank_busy[1] = check_valid && check_entry[0];

  // a slot merged into an ack write-back is dropped, and so is a slot whose
  // entry ends by error or link reset before its bank was free, so that it
  // can never overwrite a later life of the entry
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign bank_slot[slot] = slot_entry[slot][0];
    assign slot_merged[slot] = slot_valid[slot] && write_valid && slot_entry[slot] == check_entry;

    always_comb begin
      slot_ended[slot] = 1'b0;
      for (int source = 0; source < 5; source++) begin
        slot_ended[slot] = slot_ended[slot] | (ending_valid[source] && ending_entry[7*source +: 7] == slot_entry[slot]);
      end
    end
  end

  // each free bank writes its lowest waiting slot
  always_comb begin
    bank_alloc = 2'b00;
    slot_write = '0;
    bank_alloc_entry[0] = slot_entry[0];
    bank_alloc_entry[1] = slot_entry[0];
    bank_alloc_clusters[0] = slot_clusters[0];
    bank_alloc_clusters[1] = slot_clusters[0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (slot_valid[slot] && bank_slot[slot] == 1'(bank) && !bank_busy[bank] && !bank_alloc[bank]) begin
          bank_alloc[bank] = 1'b1;
          slot_write[slot] = 1'b1;
          bank_alloc_entry[bank] = slot_entry[slot];
          bank_alloc_clusters[bank] = slot_clusters[slot];
        end
      end
    end
  end

  // push into the lowest free slot
  always_comb begin
    push_select = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        push_select = SLOTS'(1) << slot;
      end
    end
  end

  assign alloc_room = !(&slot_valid);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (alloc_push && push_select[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (slot_write[slot] || slot_merged[slot] || slot_ended[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (alloc_push && push_select[slot]) begin
        slot_entry[slot] <= alloc_entry;
        slot_clusters[slot] <= alloc_clusters;
      end
    end
  end

  // two banks, entry bit 0 selects
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;

    always_comb begin
      write_enable = (bank_busy[bank] && write_valid) || bank_alloc[bank];
      if (bank_busy[bank]) begin
        write_address = check_entry[6:1];
        write_data = remaining;
      end else begin
        write_address = bank_alloc_entry[bank][6:1];
        write_data = expand(bank_alloc_clusters[bank]);
      end
    end

    helenium_ram_64x64 u_ram (
      .clk          (clk),
      .read_enable  ((read_ack || read_reissue) && lookup_index[0] == 1'(bank)),
      .read_addr    (lookup_index[6:1]),
      .read_data    (read_data[bank]),
      .write_enable (write_enable),
      .write_addr   (write_address),
      .write_data   (write_data)
    );
  end

  assign busy = check_valid || check_reissue || done_valid || applied_valid || drop || |slot_valid;

  one_slot_per_entry : assert property (@(posedge clk_core) disable iff (rst)
    !(slot_valid[0] && slot_valid[1] && slot_entry[0] == slot_entry[1]));
  no_push_when_full : assert property (@(posedge clk_core) disable iff (rst) !(alloc_push && &slot_valid));

endmodule
