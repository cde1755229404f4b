module helenium_reissue (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   cfg_retry,

  // requests from the partitions
  input  logic [3:0]   rty_valid,
  output logic [3:0]   rty_ready,
  input  logic [27:0]  rty_entry,
  output logic [3:0]   rty_clr,
  output logic [27:0]  rty_clr_entry,

  // owed mask and entry state through the scoreboard
  output logic [3:0]   read_request,
  output logic [6:0]   read_entry,
  input  logic [3:0]   read_grant,
  input  logic [3:0]   read_done,
  input  logic [255:0] read_owed,
  input  logic [3:0]   read_pending,
  input  logic [7:0]   read_gen,
  input  logic [7:0]   read_retries,

  // address and type from the intake macros
  output logic         intake_read,
  input  logic [2:0]   intake_type,
  input  logic [45:0]  intake_addr,

  // clears of pending bits, watched while a request is handled
  input  logic [3:0]   done_valid,
  input  logic [27:0]  done_entry,
  input  logic [3:0]   ack_valid,
  input  logic [3:0]   write_valid,
  input  logic [27:0]  write_entry,
  input  logic [255:0] write_cores,
  input  logic         slow_valid,
  input  logic [6:0]   slow_entry,
  input  logic [3:0]   slow_mask,

  // link resets and their clearing laps
  input  logic [3:0]   port_block,

  // command to the port
  input  logic [3:0]   command_free,
  input  logic [3:0]   snp_valid,
  input  logic [3:0]   snp_ready,
  output logic [3:0]   reserve,
  output logic         issue_valid,
  output logic [1:0]   issue_port,
  output logic [6:0]   issue_entry,
  output logic [1:0]   issue_gen,
  output logic [2:0]   issue_type,
  output logic [45:0]  issue_addr,
  output logic [63:0]  issue_cores,
  output logic [3:0]   count_reissue,

  // error completion
  output logic         error_valid,
  output logic [6:0]   error_entry,

  // ack reads held back in a partition
  output logic [3:0]   ack_hold,

  // entry under handling, kept from release
  output logic         serve_valid,
  output logic [6:0]   serve_entry,

  output logic [3:0]   busy_port,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    READ,
    WAIT,
    DECIDE,
    ISSUE,
    HOLD
  } state_t;

  state_t      state;
  logic [1:0]  port;
  logic [3:0]  port_hot;
  logic [6:0]  entry;
  logic        cleared;
  logic        clear_now;
  logic        dropped;
  logic [1:0]  next_port;
  logic        next_found;
  logic [3:0]  hold_valid;
  logic [6:0]  hold_entry;
  logic [1:0]  limit;
  logic        pending;
  logic [1:0]  retries;
  logic        owes;
  logic        at_limit;
  logic        ack_now;
  logic        write_now;
  logic        ack_wait;
  logic [1:0]  wait_count;

  // round robin over the ports
  always_comb begin
    next_found = 1'b0;
    next_port = port;
    for (int step = 1; step <= 4; step++) begin
      if (!next_found && rty_valid[2'(port + 2'(step))]) begin
        next_found = 1'b1;
        next_port = 2'(port + 2'(step));
      end
    end
  end

  // clears of the port's pending bit
  assign clear_now = (done_valid[port] && done_entry[7*port +: 7] == entry) || (slow_valid && slow_mask[port] && slow_entry == entry);

  // A port in link reset, or in the lap that clears its pending bits after
  // one, gets no reissue. Every entry pending on it is cleared by that lap,
  // and a copy sent before the lap reaches the entry would cross the link
  // after the reset.
  assign dropped = cleared || clear_now || port_block[port];

  assign read_entry = entry;
  assign read_request = (state == TAKE || state == READ) ? 4'(1) << port : 4'd0;
  assign intake_read = read_grant[port] && (state == TAKE || state == READ);

  assign limit = (cfg_retry == 2'd3) ? 2'd2 : cfg_retry;
  assign owes = pending && issue_cores != 64'd0 && !cleared && !clear_now;
  assign at_limit = retries >= limit;

  // A reissue must snoop exactly the cores that still owe when it is sent,
  // because a copy to a core that has answered could act on it after the
  // request completes. Acks applied after the read are taken out of the
  // mask, and the reissue waits out a cycle in which an ack of the entry is
  // checked.
  assign ack_now = ack_valid[port] && write_entry[7*port +: 7] == entry;
  assign write_now = ack_now && write_valid[port];
  assign issue_valid = state == ISSUE && command_free[port] && !dropped && !ack_now;
  assign issue_port = port;
  assign issue_entry = entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      port <= 2'd3;
      port_hot <= 4'd0;
      rty_ready <= 4'd0;
      reserve <= 4'd0;
      cleared <= 1'b0;
      error_valid <= 1'b0;
      count_reissue <= 4'd0;
    end else begin
      rty_ready <= 4'd0;
      error_valid <= 1'b0;
      count_reissue <= 4'd0;
      cleared <= cleared || clear_now;
      case (state)
        IDLE: begin
          // error clears go out first
          if (next_found && hold_valid == 4'd0) begin
            port <= next_port;
            port_hot <= 4'(1) << next_port;
            rty_ready <= 4'(1) << next_port;
            cleared <= 1'b0;
            state <= TAKE;
          end
        end
        TAKE, READ: begin
          state <= read_grant[port] ? WAIT : READ;
        end
        WAIT: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (!owes) begin
            state <= IDLE;
          end else if (at_limit) begin
            error_valid <= 1'b1;
            state <= IDLE;
          end else begin
            reserve <= 4'(1) << port;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (issue_valid) begin
            reserve <= 4'd0;
            count_reissue <= 4'(1) << port;
            state <= HOLD;
          end else if (dropped) begin
            reserve <= 4'd0;
            state <= IDLE;
          end
        end
        HOLD: begin
          // hold the cores until taken or dropped
          if (!snp_valid[port] || snp_ready[port]) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // rty_entry holds while rty_valid is high and rty_ready low, so the entry
  // sampled with the choice is the one taken on the next edge
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      entry <= rty_entry[7*next_port +: 7];
    end
    if (state == WAIT) begin
      issue_type <= intake_type;
      issue_addr <= intake_addr;
      issue_cores <= read_owed[64*port +: 64];
      pending <= read_pending[port];
      retries <= read_retries[2*port +: 2];
      issue_gen <= read_gen[2*port +: 2] + 2'd1;
    end else if ((state == DECIDE || state == ISSUE) && write_now) begin
      issue_cores <= issue_cores & ~write_cores[64*port +: 64];
    end
  end

  assign error_entry = entry;

  assign serve_valid = state != IDLE;
  assign serve_entry = entry;

  // ack hold
  // Acks keep the scoreboard read port and hold off a reissue of the same
  // entry. After four cycles in a row of waiting on them, the port is told to
  // keep its ack flits in the receive FIFO until the wait ends, which bounds
  // the wait whatever the die sends.
  assign ack_wait = ((state == TAKE || state == READ) && !read_grant[port]) ||
                    (state == ISSUE && command_free[port] && !dropped && ack_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 2'd0;
      ack_hold <= 4'd0;
    end else begin
      if (!ack_wait) begin
        wait_count <= 2'd0;
      end else if (wait_count != 2'd3) begin
        wait_count <= wait_count + 2'd1;
      end
      ack_hold <= (ack_wait && (ack_hold != 4'd0 || wait_count == 2'd3)) ? port_hot : 4'd0;
    end
  end

  // time-out clears after an error
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 4'd0;
    end else if (error_valid) begin
      hold_valid <= 4'hf;
    end else begin
      hold_valid <= hold_valid & done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      hold_entry <= entry;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_clear
    assign rty_clr[index] = done_valid[index] || hold_valid[index];
    assign rty_clr_entry[7*index +: 7] = done_valid[index] ? done_entry[7*index +: 7] : hold_entry;
  end

  assign busy_port = hold_valid | rty_ready | reserve | (state != IDLE ? port_hot : 4'd0) | {4{error_valid}};

  assign busy = state != IDLE || |hold_valid || error_valid || |count_reissue;

  read_on_time : assert property (@(posedge clk) disable iff (rst) state != WAIT || read_done[port]);

endmodule
