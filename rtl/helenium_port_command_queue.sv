module helenium_port_command_queue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic        snp_valid,
  output logic        snp_ready,
  input  logic [6:0]  snp_entry,
  input  logic [1:0]  snp_gen,
  input  logic [2:0]  snp_type,
  input  logic [45:0] snp_addr,
  input  logic [63:0] snp_cores,
  input  logic        pop,
  output logic        push,
  output logic        head_valid,
  output logic [6:0]  head_entry,
  output logic [1:0]  head_gen,
  output logic [2:0]  head_type,
  output logic [45:0] head_addr,
  output logic [63:0] head_cores,
  output logic [7:0]  head_clusters
);

  logic [3:0][6:0]  entry_queue;
  logic [3:0][1:0]  gen_queue;
  logic [3:0][2:0]  type_queue;
  logic [3:0][45:0] addr_queue;
  logic [3:0][63:0] cores_queue;
  logic [3:0][7:0]  clusters_queue;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [7:0]       clusters;

  assign push = snp_valid && snp_ready;

  // flagged clusters
  always_comb begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      clusters[cluster] = |snp_cores[8*cluster +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_queue[tail] <= snp_entry;
      gen_queue[tail] <= snp_gen;
      type_queue[tail] <= snp_type;
      addr_queue[tail] <= snp_addr;
      cores_queue[tail] <= snp_cores;
      clusters_queue[tail] <= clusters;
    end
  end

  // pointers
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (core_reset || link_reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      snp_ready <= 1'b0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      count <= count_next;
      snp_ready <= count_next < 3'd4;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_entry = entry_queue[head];
  assign head_gen = gen_queue[head];
  assign head_type = type_queue[head];
  assign head_addr = addr_queue[head];
  assign head_cores = cores_queue[head];
  assign head_clusters = clusters_queue[head];

endmodule
