module helenium_tick (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] cfg_timeout,
  input  logic        pause,
  output logic        tick
);

  logic [15:0] period;
  logic [15:0] count;

  // periods below 16 cycles act as 16
  assign period = (cfg_timeout < 16'd16) ? 16'd16 : cfg_timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 16'd1;
      tick <= 1'b0;
    end else begin
      tick <= !pause && (count >= period);
      if (!pause) begin
        count <= (count >= period) ? 16'd1 : count + 16'd1;
      end
    end
  end

endmodule
