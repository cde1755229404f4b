module helenium_port_expander (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         link_reset,
  input  logic         head_valid,
  input  logic [6:0]   head_entry,
  input  logic [1:0]   head_gen,
  input  logic [2:0]   head_type,
  input  logic [45:0]  head_addr,
  input  logic [63:0]  head_cores,
  input  logic [7:0]   head_clusters,
  input  logic [3:0]   level,
  output logic         write,
  output logic [255:0] flit,
  output logic         pop
);

  logic [6:0] done;
  logic       half;
  logic [7:0] remaining;
  logic [2:0] cluster;
  logic       last_cluster;
  logic       active;

  // lowest flagged cluster not yet sent
  // cluster 7 is always sent last and needs no done bit
  assign remaining = head_clusters & {1'b1, ~done};

  always_comb begin
    cluster = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (remaining[index]) begin
        cluster = 3'(index);
      end
    end
  end

  assign last_cluster = (remaining & (remaining - 8'd1)) == 8'd0;

  // two flits per flagged cluster
  assign active = head_valid && !core_reset && !link_reset;
  assign write = active && (remaining != 8'd0) && (level < 4'd6);
  assign pop = active && ((remaining == 8'd0) || (write && half && last_cluster));

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [5:0] core;
      core = {cluster, half, 2'(position)};
      if (head_cores[core]) begin
        flit[64*position +: 64] = {head_addr, head_type, head_entry, head_gen, core};
      end else begin
        flit[64*position +: 64] = 64'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || link_reset || pop) begin
      done <= 7'd0;
      half <= 1'b0;
    end else if (write) begin
      half <= !half;
      if (half) begin
        done <= done | 7'(8'd1 << cluster);
      end
    end
  end

endmodule
