module helenium_response (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,

  input  logic        rsp_credit,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,

  // completed entries
  input  logic        group_valid,
  input  logic [6:0]  group_entry,
  output logic        take_group,
  input  logic        queue_valid,
  input  logic [6:0]  queue_entry,
  input  logic        queue_empty,
  output logic        queue_pop,

  // fields of the selected entry
  output logic [6:0]  select_entry,
  input  logic [6:0]  field_id,
  input  logic [1:0]  field_status,
  input  logic        field_data,
  input  logic [5:0]  field_owner,
  input  logic [1:0]  field_die,
  input  logic [3:0]  field_shared,
  input  logic [7:0]  field_retries,
  output logic        sent_valid,

  // requests answered without an entry
  input  logic        answer_push,
  input  logic [6:0]  answer_id,
  input  logic        answer_reject,
  output logic        answer_room,

  output logic        busy
);

  localparam int ANSWERS = 4;

  logic        credit_pulse;
  logic [6:0]  credits;
  logic        have_credit;
  logic        answer_waiting;
  logic        select_valid;
  logic        prefer_answer;
  logic        send_entry;
  logic        send_answer;
  logic [63:0] entry_word;
  logic [63:0] answer_word;
  logic [1:0]  reissues;

  logic [7:0]  answer_slots [ANSWERS];
  logic [1:0]  answer_read;
  logic [1:0]  answer_write;
  logic [2:0]  answer_count;

  // Credits are sampled on the free-running clock, to avoid losing one while
  // the gate is closed.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= rsp_credit;
    end
  end

  // queue of answers without an entry
  always_ff @(posedge clk_core) begin
    if (answer_push) begin
      answer_slots[answer_write] <= {answer_reject, answer_id};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      answer_read <= 2'd0;
      answer_write <= 2'd0;
      answer_count <= 3'd0;
    end else begin
      answer_write <= answer_write + 2'(answer_push);
      answer_read <= answer_read + 2'(send_answer);
      answer_count <= answer_count + 3'(answer_push) - 3'(send_answer);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      answer_waiting <= 1'b0;
    end else begin
      answer_waiting <= 3'(answer_count + 3'(answer_push) - 3'(send_answer)) != 3'd0;
    end
  end

  assign answer_room = answer_count != 3'(ANSWERS);

  // alternate entries and answers
  assign send_entry = have_credit && select_valid && (!answer_waiting || !prefer_answer);
  assign send_answer = have_credit && answer_waiting && (!select_valid || prefer_answer);
  assign sent_valid = send_entry;

  // The queue holds completions older than the registered group.
  assign select_valid = queue_valid || (queue_empty && group_valid);
  assign select_entry = queue_valid ? queue_entry : group_entry;
  assign queue_pop = send_entry && queue_valid;
  assign take_group = send_entry && !queue_valid;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      credits <= 7'd0;
      have_credit <= 1'b0;
      prefer_answer <= 1'b0;
    end else begin
      credits <= credits + 7'(credit_pulse) - 7'(send_entry || send_answer);
      have_credit <= 7'(credits + 7'(credit_pulse) - 7'(send_entry || send_answer)) != 7'd0;
      if (send_entry || send_answer) begin
        prefer_answer <= send_entry;
      end
    end
  end

  function automatic logic at_least(input logic [3:0] bits, input int count);
    int total;
    total = 0;
    for (int index = 0; index < 4; index++) begin
      total = total + int'(bits[index]);
    end
    return total >= count;
  endfunction

  // Reissues on all ports, saturating at 3. Each port counts 0 to 2, so the
  // sum is decided from how many ports hold 1 and how many hold 2.
  always_comb begin
    logic [3:0] once;
    logic [3:0] twice;
    for (int port = 0; port < 4; port++) begin
      once[port] = field_retries[2*port];
      twice[port] = field_retries[2*port+1];
    end
    reissues[1] = |twice || at_least(once, 2);
    reissues[0] = at_least(twice, 2) || (|twice && |once) || at_least(once, 3) || (!(|twice) && at_least(once, 1) && !at_least(once, 2));
  end

  // response words
  assign entry_word = {40'd0, reissues, field_shared, field_data ? {field_die, field_owner} : 8'd0, field_data, field_status, field_id};
  assign answer_word = {55'd0, answer_slots[answer_read][7] ? 2'd3 : 2'd0, answer_slots[answer_read][6:0]};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send_entry || send_answer;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send_entry || send_answer) begin
      rsp_data <= send_entry ? entry_word : answer_word;
    end
  end

  assign busy = answer_waiting || rsp_valid || credit_pulse;

  credit_limit : assert property (@(posedge clk_core) disable iff (rst) credits <= 7'd64);

endmodule
