module helenium_gate_predict (
  input  logic       clk,
  input  logic       rst,
  input  logic       cfg_gating,

  // core region
  input  logic       req_valid,
  input  logic       rsp_credit,
  input  logic       intake_busy,
  input  logic [7:0] entries_in_use,
  input  logic [3:0] command_valid,
  input  logic [3:0] ack_valid,
  input  logic [3:0] rty_valid,
  input  logic [3:0] scoreboard_busy,
  input  logic [3:0] acc_valid,
  input  logic       reissue_busy,
  input  logic       combiner_busy,
  input  logic       response_busy,

  // data region
  input  logic       databuf_idle,
  input  logic [3:0] dat_req,
  input  logic       rsp_dat_credit,
  input  logic       rsp_dat_credit_seen,

  // partitions
  input  logic [3:0] pending_any,
  input  logic [3:0] reissue_port_busy,

  output logic       settled,
  output logic       core_enable_next,
  output logic       data_enable_next,
  output logic [3:0] gate_en
);

  logic [2:0] settle;
  logic       gating;

  // The configuration registers take their own reset only on the first
  // cfg_clk edges after a core reset, and cfg_clk starts two edges after it
  // ends, so the gates stay open for three cycles whatever they hold. The
  // gating bit is re-timed to clk here, which keeps the cfg_clk path off the
  // enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 3'd0;
      gating <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      gating <= settle[2] && cfg_gating;
    end
  end

  assign settled = settle[2];

  // Every term is an event that a gated flop must see on the edge after next,
  // or state that is still draining. The data region also runs whenever the
  // core region does, because the two exchange single-cycle signals.
  assign core_enable_next = !gating || req_valid || rsp_credit || intake_busy || entries_in_use != 8'd0 ||
                            |command_valid || |ack_valid || |rty_valid || |scoreboard_busy || |acc_valid ||
                            reissue_busy || combiner_busy || response_busy;

  assign data_enable_next = core_enable_next || !databuf_idle || |dat_req || rsp_dat_credit || rsp_dat_credit_seen;

  // partition enables
  assign gate_en = {4{!gating || intake_busy}} | pending_any | command_valid | scoreboard_busy | reissue_port_busy;

endmodule
