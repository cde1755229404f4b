module helenium_port_receive (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             core_reset,
  input  logic             link_reset,
  input  logic [3:0]       level,
  input  logic [2:0]       slot,
  input  logic [5:0][255:0] storage,
  output logic             advance,
  output logic             ack_valid,
  output logic [6:0]       ack_entry,
  output logic [1:0]       ack_gen,
  output logic [63:0]      ack_cores,
  output logic [5:0]       ack_owner,
  output logic [1:0]       ack_state,
  output logic             ack_data,
  output logic             ack_lnk_rst,
  input  logic             ack_hold,
  output logic             dat_req,
  input  logic             dat_gnt,
  output logic             dat_valid,
  output logic             dat_last,
  output logic [255:0]     dat_data,
  output logic             waiting,
  output logic             busy
);

  logic       grace;
  logic       beat_first;
  logic       beat_second;
  logic       head_has_data;
  logic       accept;
  logic       read_ack;
  logic       request;
  logic       granted;
  logic       reading_beat;
  logic       flushing;
  logic       out_valid;
  logic       out_beat;
  logic       out_last;
  logic [2:0] out_slot;
  logic [255:0] out_flit;

  // head of the receive FIFO
  // slots 6 and 7 never occur; the selects below read nothing for them, so
  // no read leaves the array
  always_comb begin
    head_has_data = 1'b0;
    for (int index = 0; index < 6; index++) begin
      if (slot == 3'(index)) begin
        head_has_data = storage[index][9];
      end
    end
  end
  assign accept = !core_reset && !link_reset && !dat_req && !grace && !beat_first && !beat_second && (level != 4'd0);
  assign read_ack = accept && !head_has_data && !ack_hold;
  assign request = accept && head_has_data && (level >= 4'd3);

  // the top registers its grant from dat_req, so a grant can still come on the
  // edge after dat_req fell for a link reset. it is honoured, and the three
  // flits leave before the flush.
  assign granted = (dat_req || grace) && dat_gnt && !core_reset;
  assign reading_beat = (beat_first || beat_second) && !core_reset;

  // flush one step per edge
  assign flushing = (core_reset || (link_reset && !dat_req && !grace && !beat_first && !beat_second)) && (level != 4'd0);

  assign advance = read_ack || granted || reading_beat || flushing;

  // data-grant sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dat_req <= 1'b0;
      grace <= 1'b0;
      beat_first <= 1'b0;
      beat_second <= 1'b0;
    end else begin
      dat_req <= request || (dat_req && !dat_gnt && !link_reset);
      grace <= dat_req && !dat_gnt && link_reset;
      beat_first <= granted;
      beat_second <= beat_first;
    end
  end

  assign waiting = dat_req && !dat_gnt;

  // flit leaving the FIFO
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_beat <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= read_ack || granted || reading_beat;
      out_beat <= reading_beat;
      out_last <= beat_second;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_slot <= slot;
    end
  end

  // the slot is read on the edge after it was released. the link side cannot
  // refill it before the read pointer has crossed back, at least three link
  // edges later.
  always_comb begin
    out_flit = '0;
    for (int index = 0; index < 6; index++) begin
      if (out_slot == 3'(index)) begin
        out_flit = storage[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack_valid <= 1'b0;
      ack_data <= 1'b0;
      dat_valid <= 1'b0;
      dat_last <= 1'b0;
    end else begin
      ack_valid <= out_valid && !out_beat;
      dat_valid <= out_valid && out_beat;
      if (out_valid && !out_beat) begin
        ack_data <= out_flit[9];
      end
      if (out_valid && out_beat) begin
        dat_last <= out_last;
      end
    end
  end

  // The flit registers stay behind the gate. They load only at the edge after
  // a flit left, and the gate is open there because the level was non-empty
  // one edge before.
  always_ff @(posedge gated_clk) begin
    if (out_valid && !out_beat) begin
      ack_entry <= out_flit[6:0];
      ack_gen <= out_flit[8:7];
      ack_owner <= out_flit[15:10];
      ack_state <= out_flit[17:16];
      ack_cores <= out_flit[127:64];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid && out_beat) begin
      dat_data <= out_flit;
    end
  end

  always_ff @(posedge clk) begin
    ack_lnk_rst <= link_reset;
  end

  assign busy = dat_req || grace || beat_first || beat_second || out_valid || ack_valid || dat_valid;

endmodule
