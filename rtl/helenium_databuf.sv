module helenium_databuf (
  input  logic          clk,
  input  logic          clk_data,
  input  logic          rst_core,

  input  logic [3:0]    dat_req,
  output logic [3:0]    dat_gnt,
  input  logic [3:0]    dat_valid,
  input  logic [3:0]    dat_last,
  input  logic [1023:0] dat_data,

  input  logic [3:0]    acc_valid,
  input  logic [3:0]    acc_keep,
  input  logic [27:0]   acc_id,
  input  logic [27:0]   acc_entry,

  output logic          done_valid,
  output logic [6:0]    done_entry,

  output logic          rsp_dat_valid,
  output logic [255:0]  rsp_dat_data,
  output logic [6:0]    rsp_dat_id,
  output logic          rsp_dat_last,
  input  logic          rsp_dat_credit,

  output logic          idle
);

  logic [5:0]   grant_line;
  logic [6:0]   send_pointer;
  logic         empty;

  logic [5:0]   head_line_port [4];
  logic         arriving_last;
  logic [5:0]   arriving_line;
  logic [255:0] arriving_data;
  logic [3:0]   beat_valid;
  logic         beat_last;
  logic [5:0]   beat_line;
  logic [255:0] beat_data;
  logic [3:0]   line_kept;
  logic [6:0]   kept_id [4];
  logic [3:0]   line_done;
  logic [6:0]   line_entry [4];
  logic [3:0]   line_discard;

  logic         write_enable;
  logic [6:0]   write_addr;
  logic         push;
  logic [6:0]   push_id;
  logic         drop;
  logic         done_next;
  logic [6:0]   done_entry_next;

  logic         line_ready;
  logic [5:0]   head_line;
  logic [6:0]   head_id;
  logic         line_pop;
  logic         read_enable;
  logic [6:0]   read_addr;
  logic [255:0] read_data;
  logic         output_busy;

  // grants
  // The grant unit runs on the free-running clock, because a data request can
  // arrive while the data gate is closed. The request also opens the gate for
  // the edge after the grant, so the gated lines always take it.
  helenium_databuf_grant u_grant (
    .clk          (clk),
    .rst          (rst_core),
    .dat_req      (dat_req),
    .dat_gnt      (dat_gnt),
    .grant_line   (grant_line),
    .send_pointer (send_pointer),
    .empty        (empty)
  );

  // lines of each port
  for (genvar port = 0; port < 4; port++) begin : g_port
    helenium_databuf_port u_port (
      .clk          (clk_data),
      .rst          (rst_core),
      .granted      (dat_gnt[port]),
      .grant_line   (grant_line),
      .acc_valid    (acc_valid[port]),
      .acc_keep     (acc_keep[port]),
      .acc_id       (acc_id[7*port +: 7]),
      .acc_entry    (acc_entry[7*port +: 7]),
      .beat_valid   (beat_valid[port]),
      .beat_last    (beat_last),
      .head_line    (head_line_port[port]),
      .line_kept    (line_kept[port]),
      .kept_id      (kept_id[port]),
      .line_done    (line_done[port]),
      .line_entry   (line_entry[port]),
      .line_discard (line_discard[port])
    );
  end

  // mid-height register
  // Grants are two cycles apart and every port has the same latency, so at most
  // one port presents a beat in a cycle and the four buses share one register.
  always_comb begin
    arriving_last = 1'b0;
    arriving_line = 6'd0;
    arriving_data = 256'd0;
    for (int port = 0; port < 4; port++) begin
      if (dat_valid[port]) begin
        arriving_last = arriving_last | dat_last[port];
        arriving_line = arriving_line | head_line_port[port];
        arriving_data = arriving_data | dat_data[256*port +: 256];
      end
    end
  end

  always_ff @(posedge clk_data) begin
    if (rst_core) begin
      beat_valid <= 4'b0;
    end else begin
      beat_valid <= dat_valid;
    end
  end

  always_ff @(posedge clk_data) begin
    beat_last <= arriving_last;
    beat_line <= arriving_line;
    beat_data <= arriving_data;
  end

  // buffer write and its events
  assign write_enable = |beat_valid;
  assign write_addr = {beat_line, beat_last};

  always_comb begin
    push_id = 7'd0;
    done_entry_next = 7'd0;
    for (int port = 0; port < 4; port++) begin
      push_id = push_id | (line_kept[port] ? kept_id[port] : 7'd0);
      done_entry_next = done_entry_next | (line_done[port] ? line_entry[port] : 7'd0);
    end
  end

  assign push = |line_kept;
  assign drop = |line_discard;
  assign done_next = |line_done;

  always_ff @(posedge clk_data) begin
    if (rst_core) begin
      done_valid <= 1'b0;
      done_entry <= 7'd0;
    end else begin
      done_valid <= done_next;
      if (done_next) begin
        done_entry <= done_entry_next;
      end
    end
  end

  // four slices of 64 bits, row 2*line + beat
  helenium_ram_128x64 u_ram0 (
    .clk          (clk_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (beat_data[63:0])
  );

  helenium_ram_128x64 u_ram1 (
    .clk          (clk_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (beat_data[127:64])
  );

  helenium_ram_128x64 u_ram2 (
    .clk          (clk_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[191:128]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (beat_data[191:128])
  );

  helenium_ram_128x64 u_ram3 (
    .clk          (clk_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[255:192]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (beat_data[255:192])
  );

  // lines in grant order
  helenium_databuf_lines u_lines (
    .clk          (clk_data),
    .rst          (rst_core),
    .push         (push),
    .push_line    (beat_line),
    .push_id      (push_id),
    .drop         (drop),
    .drop_line    (beat_line),
    .pop          (line_pop),
    .ready        (line_ready),
    .head_line    (head_line),
    .head_id      (head_id),
    .send_pointer (send_pointer)
  );

  // beats out under credits
  helenium_databuf_output u_output (
    .clk            (clk_data),
    .rst            (rst_core),
    .line_ready     (line_ready),
    .head_line      (head_line),
    .head_id        (head_id),
    .line_pop       (line_pop),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .rsp_dat_credit (rsp_dat_credit),
    .rsp_dat_valid  (rsp_dat_valid),
    .rsp_dat_data   (rsp_dat_data),
    .rsp_dat_id     (rsp_dat_id),
    .rsp_dat_last   (rsp_dat_last),
    .busy           (output_busy)
  );

  assign idle = empty & ~output_busy & ~done_valid;

  one_beat_per_cycle : assert property (@(posedge clk_data) disable iff (rst_core) (dat_valid & (dat_valid - 4'd1)) == 4'd0);

endmodule
