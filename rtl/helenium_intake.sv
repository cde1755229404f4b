module helenium_intake (
  input  logic         clk,
  input  logic         clk_core,
  input  logic         rst,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // entry and port resources
  input  logic         free_valid,
  input  logic [6:0]   free_entry,
  output logic         free_pop,
  input  logic [3:0]   command_free,
  input  logic [3:0]   reserve,
  input  logic [3:0]   alloc_room,
  input  logic [3:0]   port_block,
  input  logic         answer_room,

  // request without an entry
  output logic         answer_push,
  output logic [6:0]   answer_id,
  output logic         answer_reject,

  // request with an entry
  output logic [3:0]   new_valid,
  output logic [2:0]   new_type,
  output logic [45:0]  new_addr,
  output logic [31:0]  new_mask,

  output logic         alloc_valid,
  output logic [6:0]   alloc_entry,
  output logic [6:0]   alloc_id,
  output logic [3:0]   alloc_targets,

  // address and type for a reissue
  input  logic         read_enable,
  input  logic [6:0]   read_entry,
  output logic [2:0]   read_type,
  output logic [45:0]  read_addr,

  output logic         busy
);

  typedef struct packed {
    logic [45:0] addr;
    logic [2:0]  kind;
    logic [6:0]  id;
    logic [31:0] mask;
    logic [3:0]  targets;
    logic        no_entry;
    logic        reject;
  } request_t;

  request_t   incoming;
  request_t   slot [2];
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;
  logic       pop_entry;
  logic       pop_answer;
  logic [3:0] port_ok;
  request_t   head;

  logic [2:0]  alloc_type;
  logic [45:0] alloc_addr;
  logic [63:0] bank_data [2];
  logic        read_bank;

  // classify on the way in
  always_comb begin
    incoming.addr = req_data[45:0];
    incoming.kind = req_data[48:46];
    incoming.id = req_data[55:49];
    incoming.mask = req_data[127:96];
    for (int die = 0; die < 4; die++) begin
      incoming.targets[die] = |req_data[96 + 8*die +: 8];
    end
    incoming.reject = req_data[48:46] == 3'd0;
    incoming.no_entry = incoming.reject || req_data[127:96] == 32'd0;
  end

  logic ready_held;

  // skid buffer, free-running clock
  // the registered ready is cut by the reset, which the synchronizer asserts
  // at once, so no request is taken at the first edge of a core reset
  assign req_ready = ready_held && !rst;
  assign push = req_valid && req_ready;
  assign head = slot[0];
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready_held <= 1'b0;
    end else begin
      count <= count_next;
      ready_held <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      slot[0] <= slot[1];
    end else if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      slot[0] <= incoming;
    end
    if (push && count_next == 2'd2) begin
      slot[1] <= incoming;
    end
  end

  // skid buffer pop
  assign port_ok = command_free & ~reserve & alloc_room & ~port_block;
  assign pop_entry = count != 2'd0 && !head.no_entry && free_valid && (port_ok | ~head.targets) == 4'hf;
  assign pop_answer = count != 2'd0 && head.no_entry && answer_room;
  assign pop = pop_entry || pop_answer;

  assign free_pop = pop_entry;
  assign answer_push = pop_answer;
  assign answer_id = head.id;
  assign answer_reject = head.reject;

  assign new_valid = pop_entry ? head.targets : 4'd0;
  assign new_type = head.kind;
  assign new_addr = head.addr;
  assign new_mask = head.mask;

  // allocation, one edge behind the command
  always_ff @(posedge clk_core) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= pop_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop_entry) begin
      alloc_entry <= free_entry;
      alloc_id <= head.id;
      alloc_targets <= head.targets;
      alloc_type <= head.kind;
      alloc_addr <= head.addr;
    end
  end

  // intake macros, entry bit 0 selects
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    helenium_ram_64x64 u_ram (
      .clk          (clk_core),
      .read_enable  (read_enable && read_entry[0] == 1'(bank)),
      .read_addr    (read_entry[6:1]),
      .read_data    (bank_data[bank]),
      .write_enable (alloc_valid && alloc_entry[0] == 1'(bank)),
      .write_addr   (alloc_entry[6:1]),
      .write_data   ({15'd0, alloc_type, alloc_addr})
    );
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      read_bank <= read_entry[0];
    end
  end

  assign read_type = bank_data[read_bank][48:46];
  assign read_addr = bank_data[read_bank][45:0];

  assign busy = count != 2'd0 || alloc_valid;

endmodule
