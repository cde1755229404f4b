module helenium_pick #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  valid,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SIZE = 1 << INDEX_BITS;

  logic [SIZE-1:0]       level_valid [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] level_index [INDEX_BITS+1][SIZE];

  // lowest request wins, by a balanced tree of pairwise picks
  always_comb begin
    level_valid[0] = SIZE'(request);
    for (int node = 0; node < SIZE; node++) begin
      level_index[0][node] = '0;
    end
    for (int level = 1; level <= INDEX_BITS; level++) begin
      level_valid[level] = '0;
      for (int node = 0; node < SIZE; node++) begin
        level_index[level][node] = '0;
      end
      for (int node = 0; node < (SIZE >> level); node++) begin
        level_valid[level][node] = level_valid[level-1][2*node] | level_valid[level-1][2*node+1];
        if (level_valid[level-1][2*node]) begin
          level_index[level][node] = level_index[level-1][2*node];
        end else begin
          level_index[level][node] = level_index[level-1][2*node+1] | INDEX_BITS'(1 << (level - 1));
        end
      end
    end
  end

  assign valid = level_valid[INDEX_BITS][0];
  assign index = level_index[INDEX_BITS][0];

endmodule
