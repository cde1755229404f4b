module helenium_entry (
  input  logic        clk,
  input  logic        rst,

  input  logic        alloc,
  input  logic [6:0]  alloc_id,
  input  logic [3:0]  alloc_targets,

  input  logic [3:0]  done,
  input  logic        slow,
  input  logic [3:0]  slow_mask,
  input  logic        slow_error,
  input  logic [3:0]  issue,
  input  logic [3:0]  accept,
  input  logic [23:0] accept_owner,
  input  logic [3:0]  applied_shared,
  input  logic        written,
  input  logic        sent,
  input  logic        tick,
  input  logic        release_now,

  output logic        busy,
  output logic        live,
  output logic [3:0]  pending,
  output logic [7:0]  gen,
  output logic [7:0]  retries,
  output logic [6:0]  id,
  output logic [1:0]  status,
  output logic        received,
  output logic [5:0]  owner,
  output logic [1:0]  die,
  output logic [3:0]  shared,
  output logic        complete,
  output logic [3:0]  hold_ports,
  output logic        release_ready,
  output logic        release_on_send
);

  logic [3:0] clear;
  logic [3:0] pending_next;
  logic       error_now;
  logic       link_now;
  logic       needs_hold;
  logic [1:0] age;
  logic [3:0] targets;
  logic       response_wait;
  logic       data_pending;
  logic [5:0] owner_next;

  // completion
  assign clear = done | (slow ? slow_mask : 4'd0);
  assign pending_next = pending & ~clear;
  assign live = |pending;
  assign complete = live && (pending_next == 4'd0);

  assign error_now = slow && slow_error && live;
  assign link_now = slow && !slow_error && |(pending & slow_mask);
  // A reissued or failed entry may still have a snoop copy in a die. It is
  // released only from the third tick after its last snoop command on any
  // port, by when every copy has been answered or dropped, so that an old
  // answer cannot match a later life after the generation wraps.
  assign needs_hold = |retries || (status != 2'd0);

  // ports whose grant waits pause the tick count while the hold runs
  assign hold_ports = (busy && needs_hold && (age != 2'd3)) ? targets : 4'd0;

  assign release_ready = busy && !live && !response_wait && !data_pending && (!needs_hold || age == 2'd3);
  assign release_on_send = busy && !live && !data_pending && !needs_hold;

  always_comb begin
    owner_next = 6'd0;
    for (int port = 0; port < 4; port++) begin
      owner_next = owner_next | (accept[port] ? accept_owner[6*port +: 6] : 6'd0);
    end
  end

  // in-use state and generations
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pending <= 4'd0;
      gen <= 8'd0;
    end else if (alloc) begin
      busy <= 1'b1;
      pending <= alloc_targets;
    end else begin
      pending <= pending_next;

      // generation advance
      for (int port = 0; port < 4; port++) begin
        if (complete || issue[port]) begin
          gen[2*port +: 2] <= gen[2*port +: 2] + 2'd1;
        end
      end

      if (release_now) begin
        busy <= 1'b0;
      end
    end
  end

  // the rest is set at allocation
  always_ff @(posedge clk) begin
    if (alloc) begin
      retries <= 8'd0;
      targets <= alloc_targets;
      id <= alloc_id;
      status <= 2'd0;
      received <= 1'b0;
      data_pending <= 1'b0;
      shared <= 4'd0;
      age <= 2'd0;
      response_wait <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (issue[port]) begin
          retries[2*port +: 2] <= retries[2*port +: 2] + 2'd1;
        end
      end

      if (error_now) begin
        status <= 2'd1;
      end else if (link_now) begin
        status <= 2'd2;
      end

      if (|accept) begin
        received <= 1'b1;
        data_pending <= 1'b1;
        owner <= owner_next;
        die <= {accept[3] | accept[2], accept[3] | accept[1]};
      end else if (written) begin
        data_pending <= 1'b0;
      end

      shared <= shared | applied_shared;

      if (complete) begin
        response_wait <= 1'b1;
      end else if (sent) begin
        response_wait <= 1'b0;
      end

      // ticks since the last snoop command
      if (|issue) begin
        age <= 2'd0;
      end else if (tick && (age != 2'd3)) begin
        age <= age + 2'd1;
      end
    end
  end

  one_change_of_gen : assert property (@(posedge clk) disable iff (rst) !(complete && |issue));
  one_line : assert property (@(posedge clk) disable iff (rst) !(|accept && received));

endmodule
