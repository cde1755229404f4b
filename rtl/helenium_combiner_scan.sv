module helenium_combiner_scan #(
  parameter int ENTRIES = 128
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] ack_lnk_rst,
  input  logic [3:0] pending_any,
  input  logic       stall,
  output logic       scan_valid,
  output logic [6:0] scan_entry,
  output logic [3:0] scan_mask,
  output logic [3:0] port_block,
  output logic       link_change
);

  logic [3:0] link_seen;
  logic [3:0] rising;
  logic [3:0] mask_kept;

  // A link reset clears its port's pending bits one entry a cycle, so that at
  // most one entry completes from it in a cycle. A new link reset restarts
  // the lap from entry 0 with every port still owed a clear. A port leaves
  // the lap once its link is out of reset and no entry pends on it, because
  // intake to that port resumes then and its new entries must not be cleared.
  assign rising = ack_lnk_rst & ~link_seen;
  assign mask_kept = scan_mask & (ack_lnk_rst | pending_any);
  assign link_change = ack_lnk_rst != link_seen;
  assign port_block = ack_lnk_rst | scan_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_seen <= 4'd0;
      scan_valid <= 1'b0;
      scan_entry <= 7'd0;
      scan_mask <= 4'd0;
    end else begin
      link_seen <= ack_lnk_rst;
      if (|rising) begin
        scan_valid <= 1'b1;
        scan_entry <= 7'd0;
        scan_mask <= scan_mask | rising;
      end else if (scan_valid && (mask_kept == 4'd0 || (!stall && scan_entry == 7'(ENTRIES - 1)))) begin
        scan_valid <= 1'b0;
        scan_entry <= 7'd0;
        scan_mask <= 4'd0;
      end else if (scan_valid) begin
        scan_mask <= mask_kept;
        if (!stall) begin
          scan_entry <= scan_entry + 7'd1;
        end
      end
    end
  end

endmodule
