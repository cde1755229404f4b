module helenium_port_timeout #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        tick_clk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic [15:0] cfg_timeout,
  input  logic        waiting,
  input  logic        start,
  input  logic [6:0]  start_entry,
  input  logic        rty_clr,
  input  logic [6:0]  rty_clr_entry,
  output logic        rty_valid,
  input  logic        rty_ready,
  output logic [6:0]  rty_entry,
  output logic        busy
);

  logic [15:0]        period;
  logic [15:0]        count;
  logic               tick;
  logic [ENTRIES-1:0] running;
  logic [ENTRIES-1:0] ticked;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] start_hit;
  logic [ENTRIES-1:0] stop_hit;
  logic [ENTRIES-1:0] expire;
  logic [ENTRIES-1:0] reached;
  logic [ENTRIES-1:0] lowest;
  logic [ENTRIES-1:0] picked;
  logic [6:0]         lowest_entry;
  logic               take;
  logic               candidate_valid;
  logic [6:0]         candidate_entry;
  logic               candidate_cancel;
  logic               candidate_free;
  logic               cleared_valid;
  logic [6:0]         cleared_entry;
  logic               present_free;
  logic               pick;

  // tick, paused while a grant is awaited
  // The count is on the ungated clock, so that its phase never depends on how
  // long the gate was closed. A tick only acts while an entry runs, and a
  // running entry keeps the gate open.
  assign period = (cfg_timeout < 16'd16) ? 16'd16 : cfg_timeout;

  always_ff @(posedge tick_clk) begin
    if (core_reset) begin
      count <= 16'd1;
      tick <= 1'b0;
    end else begin
      tick <= !waiting && (count >= period);
      if (!waiting) begin
        count <= (count >= period) ? 16'd1 : count + 16'd1;
      end
    end
  end

  // expiry on the second tick
  assign take = rty_valid && rty_ready;
  assign start_hit = start ? ENTRIES'(1) << start_entry : '0;
  assign stop_hit = (rty_clr ? ENTRIES'(1) << rty_clr_entry : '0) | (take ? ENTRIES'(1) << rty_entry : '0);
  assign expire = {ENTRIES{tick}} & running & ticked;

  always_ff @(posedge clk) begin
    if (core_reset || link_reset) begin
      running <= '0;
      ticked <= '0;
      pending <= '0;
    end else begin
      running <= start_hit | (running & ~stop_hit & ~expire);
      ticked <= ~start_hit & ~stop_hit & running & (ticked ^ {ENTRIES{tick}});
      pending <= ~start_hit & ~stop_hit & (expire | (pending & ~picked));
    end
  end

  // lowest pending entry
  always_comb begin
    reached = pending;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      reached = reached | (reached << shift);
    end
  end

  assign lowest = pending & ~(reached << 1);

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      logic [ENTRIES-1:0] mask;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        mask[entry] = entry[bit_index];
      end
      lowest_entry[bit_index] = |(lowest & mask);
    end
  end

  // the pick is registered as a candidate before rty_entry to keep the search
  // over all entries off the handshake with the top. a candidate is dropped
  // when its entry is restarted or cleared, on the edge of the pick or later.
  // a restart in the cycle of the pick shows in running and a clear does not,
  // so each clear is kept for a cycle and compared with the new candidate.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cleared_valid <= 1'b0;
    end else begin
      cleared_valid <= rty_clr;
    end
  end

  always_ff @(posedge clk) begin
    cleared_entry <= rty_clr_entry;
  end

  assign present_free = !rty_valid || rty_ready;
  assign candidate_cancel = link_reset || (|(running & (ENTRIES'(1) << candidate_entry))) || (start && start_entry == candidate_entry) || (rty_clr && rty_clr_entry == candidate_entry) || (cleared_valid && cleared_entry == candidate_entry);
  assign candidate_free = !candidate_valid || candidate_cancel || present_free;
  assign pick = reached[ENTRIES-1] && candidate_free && !link_reset;
  assign picked = pick ? lowest : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
    end else if (pick) begin
      candidate_valid <= 1'b1;
    end else if (candidate_free) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      candidate_entry <= lowest_entry;
    end
  end

  // reissue request, held until taken
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rty_valid <= 1'b0;
    end else if (candidate_valid && !candidate_cancel && present_free) begin
      rty_valid <= 1'b1;
    end else if (rty_ready) begin
      rty_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && !candidate_cancel && present_free) begin
      rty_entry <= candidate_entry;
    end
  end

  assign busy = (|running) || (|pending) || candidate_valid || rty_valid;

endmodule
