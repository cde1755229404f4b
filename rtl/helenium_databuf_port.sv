module helenium_databuf_port (
  input  logic         clk,
  input  logic         rst,

  input  logic         granted,
  input  logic [5:0]   grant_line,

  input  logic         acc_valid,
  input  logic         acc_keep,
  input  logic [6:0]   acc_id,
  input  logic [6:0]   acc_entry,

  input  logic         beat_valid,
  input  logic         beat_last,
  output logic [5:0]   head_line,

  output logic         line_kept,
  output logic [6:0]   kept_id,
  output logic         line_done,
  output logic [6:0]   line_entry,
  output logic         line_discard
);

  logic [1:0] slot_valid;
  logic [1:0] slot_decided;
  logic [1:0] slot_keep;
  logic [5:0] slot_line [2];
  logic [6:0] slot_id [2];
  logic [6:0] slot_entry [2];
  logic       head;
  logic       tail;
  logic       target;
  logic       first_write;
  logic       last_write;
  logic       head_decided;

  // Lines of this port in grant order, from the grant until the second beat is
  // written. A port is granted at most every four cycles and its beats are
  // written five and six cycles after the grant, so two slots suffice.
  assign target = (slot_valid[head] & ~slot_decided[head]) ? head : ~head;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      slot_decided <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (granted) begin
        slot_valid[tail] <= 1'b1;
        slot_decided[tail] <= 1'b0;
        tail <= ~tail;
      end
      if (acc_valid) begin
        slot_decided[target] <= 1'b1;
      end
      if (last_write) begin
        slot_valid[head] <= 1'b0;
        head <= ~head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      slot_line[tail] <= grant_line;
    end
    if (acc_valid) begin
      slot_keep[target] <= acc_keep;
      slot_id[target] <= acc_id;
      slot_entry[target] <= acc_entry;
    end
  end

  // The head slot names the line whose beats arrive and are then written,
  // because a later grant to this port is always behind it.
  assign head_line = slot_line[head];

  // events at the buffer write
  // The acceptance may arrive in the cycle of the first write, and is then
  // taken directly.
  assign first_write = beat_valid & ~beat_last;
  assign last_write = beat_valid & beat_last;
  assign head_decided = slot_decided[head];

  assign line_kept = first_write & (head_decided ? slot_keep[head] : acc_valid & acc_keep);
  assign kept_id = head_decided ? slot_id[head] : acc_id;
  assign line_done = last_write & slot_keep[head];
  assign line_entry = slot_entry[head];
  assign line_discard = last_write & ~slot_keep[head];

  grant_slot_free : assert property (@(posedge clk) disable iff (rst) !granted || !slot_valid[tail]);
  acceptance_has_line : assert property (@(posedge clk) disable iff (rst) !acc_valid || (slot_valid[target] && !slot_decided[target]));
  beat_has_line : assert property (@(posedge clk) disable iff (rst) !beat_valid || slot_valid[head]);
  decided_by_first_write : assert property (@(posedge clk) disable iff (rst) !first_write || head_decided || acc_valid);
  decided_by_last_write : assert property (@(posedge clk) disable iff (rst) !last_write || head_decided);

endmodule
