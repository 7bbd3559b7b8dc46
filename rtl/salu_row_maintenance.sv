// ===========================================================================
// salu_row_maintenance.sv : sweep, ageing and bank reads in idle slots
// ===========================================================================

module salu_row_maintenance (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic [1:0]  control_meter,
  input  logic        control_age,
  input  logic        sweep_start,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  input  logic        slot_thread,
  input  logic        packet_execute,
  input  logic        packet_bank_high,
  input  logic [63:0] read_word,
  input  logic [31:0] timestamp_s5,
  output logic        valid_s3,
  output logic [1:0]  bank_s3,
  output logic [7:0]  word_s3,
  output logic        valid_s5,
  output logic [1:0]  bank_s5,
  output logic [7:0]  word_s5,
  output logic [3:0]  write_s6,
  output logic [7:0]  word_s6,
  output logic [63:0] update_s6,
  output logic        sweep_busy,
  output logic        sweep_done,
  output logic        answer,
  output logic        answer_error,
  output logic [63:0] answer_data
);

  // ------------------------------------------------------------------------
  // Operation kinds
  // ------------------------------------------------------------------------
  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd1;
  localparam logic [1:0] KIND_AGE   = 2'd2;

  localparam logic [5:0] READ_PATIENCE = 6'd63;

  // ------------------------------------------------------------------------
  // Lane registers
  // ------------------------------------------------------------------------
  logic [1:0]  kind_s3;
  logic        meter_s3;
  logic        valid_s4;
  logic [1:0]  kind_s4;
  logic        meter_s4;
  logic [1:0]  bank_s4;
  logic [7:0]  word_s4;
  logic [1:0]  kind_s5;
  logic        meter_s5;
  logic [63:0] state_s5;
  logic        pass_s3;
  logic        pass_s4;
  logic        pass_s5;

  // ------------------------------------------------------------------------
  // Maintenance state
  // ------------------------------------------------------------------------
  logic [8:0]  sweep_pointer [4];
  logic [7:0]  age_pointer [4];
  logic [1:0]  age_turn;
  logic        read_open;
  logic        read_waiting;
  logic [5:0]  read_wait;

  // ------------------------------------------------------------------------
  // Bank conflicts after a realignment
  // ------------------------------------------------------------------------
  // With the slots alternating, the operations in stages 3 and 5 belong to
  // the other thread and use the other thread's banks. After a request
  // realigns the slots, either may belong to this slot's thread: the one in
  // stage 5 writes its bank at the edge at which this slot reads, and the
  // one in stage 3 writes it after this slot has read it. A packet of this
  // slot on such a bank cancels every operation on that bank in stages 3
  // to 5 that writes, reads or has forwarded a word (a read in stage 5 has
  // its word and completes), and the issue pointers roll back below. No
  // maintenance operation is issued on such a bank in this slot. So at most
  // the operations of one bank are cancelled for each realignment, and
  // maintenance goes on in the idle slots however often requests realign.
  logic [3:0]  packet_bank;
  logic [3:0]  write_s3_bank;
  logic [3:0]  write_s5_bank;
  logic [3:0]  cancel;
  logic        cancel_s3;
  logic        cancel_s4;
  logic        cancel_s5;

  assign packet_bank   = packet_execute ? 4'(1 << {slot_thread, packet_bank_high}) : 4'd0;
  assign write_s3_bank = valid_s3 & (kind_s3 != KIND_READ) ? 4'(1 << bank_s3) : 4'd0;
  assign write_s5_bank = valid_s5 & (kind_s5 != KIND_READ) ? 4'(1 << bank_s5) : 4'd0;
  assign cancel        = packet_bank & (write_s3_bank | write_s5_bank);
  assign cancel_s3     = valid_s3 & cancel[bank_s3];
  assign cancel_s4     = valid_s4 & cancel[bank_s4];
  assign cancel_s5     = |(cancel & write_s5_bank);

  // ------------------------------------------------------------------------
  // Choice
  // ------------------------------------------------------------------------
  // The slot's thread owns banks 2t and 2t + 1, and the packet uses at most
  // one of them; a bank that an operation in stage 3 or 5 writes is not
  // idle either. Ageing takes the two banks in turn when both are idle,
  // because serving the lower one first would stop the pass of the upper one
  // whenever traffic is light.
  logic [1:0]  low_bank;
  logic [1:0]  high_bank;
  logic        low_idle;
  logic        high_idle;
  logic        read_ready;
  logic        sweep_low;
  logic        sweep_high;
  logic        age_ready;
  logic        age_high;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [1:0]  issue_bank;
  logic [7:0]  issue_word;

  assign low_bank   = {slot_thread, 1'b0};
  assign high_bank  = {slot_thread, 1'b1};
  assign low_idle   = !(packet_bank[low_bank] | write_s3_bank[low_bank] | write_s5_bank[low_bank]);
  assign high_idle  = !(packet_bank[high_bank] | write_s3_bank[high_bank] | write_s5_bank[high_bank]);
  assign read_ready = read_waiting & (read_wait != READ_PATIENCE) & (read_address[9] == slot_thread)
                    & (read_address[8] ? high_idle : low_idle);
  assign sweep_low  = sweep_busy & !sweep_pointer[low_bank][8] & low_idle;
  assign sweep_high = sweep_busy & !sweep_pointer[high_bank][8] & high_idle;
  assign age_ready  = control_age & control_meter[slot_thread];
  assign age_high   = high_idle & (age_turn[slot_thread] | !low_idle);

  always_comb begin
    issue      = 1'b1;
    issue_kind = KIND_AGE;
    issue_bank = low_bank;
    issue_word = age_pointer[low_bank];
    if (read_ready) begin
      issue_kind = KIND_READ;
      issue_bank = read_address[9:8];
      issue_word = read_address[7:0];
    end
    else if (sweep_low) begin
      issue_kind = KIND_SWEEP;
      issue_word = sweep_pointer[low_bank][7:0];
    end
    else if (sweep_high) begin
      issue_kind = KIND_SWEEP;
      issue_bank = high_bank;
      issue_word = sweep_pointer[high_bank][7:0];
    end
    else if (age_ready & age_high) begin
      issue_bank = high_bank;
      issue_word = age_pointer[high_bank];
    end
    else if (age_ready & low_idle) begin
      issue_bank = low_bank;
    end
    else begin
      issue = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Lane pipeline
  // ------------------------------------------------------------------------
  // A cancelled operation's issue pointer is rolled back below, so the
  // operation is issued again. The port reset clears the valid bits of
  // stages 3 to 6 at every edge at which it is low.
  always_ff @(posedge clk) begin
    valid_s3 <= rst_n & reset_n & issue;
    kind_s3  <= issue_kind;
    meter_s3 <= control_meter[slot_thread];
    bank_s3  <= issue_bank;
    word_s3  <= issue_word;
    valid_s4 <= rst_n & valid_s3 & !cancel_s3;
    kind_s4  <= kind_s3;
    meter_s4 <= meter_s3;
    bank_s4  <= bank_s3;
    word_s4  <= word_s3;
    valid_s5 <= rst_n & valid_s4 & !cancel_s4;
    kind_s5  <= kind_s4;
    meter_s5 <= meter_s4;
    bank_s5  <= bank_s4;
    word_s5  <= word_s4;
    state_s5 <= read_word;
  end

  // A sweep start leaves the clears of the old pass in flight. They are
  // marked so that a cancellation never rolls the new pass back to them.
  always_ff @(posedge clk) begin
    pass_s3 <= !sweep_start;
    pass_s4 <= pass_s3 & !sweep_start;
    pass_s5 <= pass_s4 & !sweep_start;
  end

  // ------------------------------------------------------------------------
  // Rollback
  // ------------------------------------------------------------------------
  // Operations of one kind on one bank are issued in word order, so the
  // oldest cancelled one gives the word to issue next.
  logic [3:0] sweep_rollback;
  logic [3:0] age_rollback;
  logic [7:0] sweep_rollback_word [4];
  logic [7:0] age_rollback_word [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sweep_rollback[b]      = 1'b0;
      age_rollback[b]        = 1'b0;
      sweep_rollback_word[b] = word_s3;
      age_rollback_word[b]   = word_s3;
      if (valid_s3 & (bank_s3 == 2'(b))) begin
        sweep_rollback[b] = (kind_s3 == KIND_SWEEP) & pass_s3;
        age_rollback[b]   = kind_s3 == KIND_AGE;
      end
      if (valid_s4 & (bank_s4 == 2'(b))) begin
        sweep_rollback[b]      = sweep_rollback[b] | ((kind_s4 == KIND_SWEEP) & pass_s4);
        age_rollback[b]        = age_rollback[b] | (kind_s4 == KIND_AGE);
        sweep_rollback_word[b] = (kind_s4 == KIND_SWEEP) & pass_s4 ? word_s4 : sweep_rollback_word[b];
        age_rollback_word[b]   = kind_s4 == KIND_AGE ? word_s4 : age_rollback_word[b];
      end
      if (valid_s5 & (bank_s5 == 2'(b))) begin
        sweep_rollback[b]      = sweep_rollback[b] | ((kind_s5 == KIND_SWEEP) & pass_s5);
        age_rollback[b]        = age_rollback[b] | (kind_s5 == KIND_AGE);
        sweep_rollback_word[b] = (kind_s5 == KIND_SWEEP) & pass_s5 ? word_s5 : sweep_rollback_word[b];
        age_rollback_word[b]   = kind_s5 == KIND_AGE ? word_s5 : age_rollback_word[b];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sweep
  // ------------------------------------------------------------------------
  logic sweep_in_flight;
  logic sweep_finished;

  assign sweep_in_flight = (valid_s3 & (kind_s3 == KIND_SWEEP))
                         | (valid_s4 & (kind_s4 == KIND_SWEEP))
                         | (valid_s5 & (kind_s5 == KIND_SWEEP));
  assign sweep_finished  = sweep_pointer[0][8] & sweep_pointer[1][8] & sweep_pointer[2][8] & sweep_pointer[3][8]
                         & !sweep_in_flight;

  for (genvar b = 0; b < 4; b++) begin : sweep_bank
    always_ff @(posedge clk) begin
      if (sweep_start) begin
        sweep_pointer[b] <= '0;
      end
      else if (cancel[b] & sweep_rollback[b]) begin
        sweep_pointer[b] <= {1'b0, sweep_rollback_word[b]};
      end
      else if (issue & (issue_kind == KIND_SWEEP) & (issue_bank == 2'(b))) begin
        sweep_pointer[b] <= sweep_pointer[b] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_busy <= 1'b0;
      sweep_done <= 1'b0;
    end
    else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_done <= 1'b0;
    end
    else if (sweep_busy & sweep_finished) begin
      sweep_busy <= 1'b0;
      sweep_done <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Ageing
  // ------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : age_bank
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        age_pointer[b] <= '0;
      end
      else if (cancel[b] & age_rollback[b]) begin
        age_pointer[b] <= age_rollback_word[b];
      end
      else if (issue & (issue_kind == KIND_AGE) & (issue_bank == 2'(b))) begin
        age_pointer[b] <= age_pointer[b] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_turn <= '0;
    end
    else if (issue & (issue_kind == KIND_AGE)) begin
      age_turn[slot_thread] <= !issue_bank[0];
    end
  end

  // ------------------------------------------------------------------------
  // Bank read
  // ------------------------------------------------------------------------
  // A read that is still waiting when its count saturates fails. Issue stops
  // one count earlier, so a read issued late is answered within the limit
  // even if it is cancelled.
  logic read_issue;
  logic read_cancelled;
  logic read_complete;
  logic read_timeout;

  assign read_issue     = issue & (issue_kind == KIND_READ);

  assign read_cancelled = (cancel_s3 & (kind_s3 == KIND_READ))
                        | (cancel_s4 & (kind_s4 == KIND_READ));
  assign read_complete  = read_open & valid_s5 & (kind_s5 == KIND_READ);
  assign read_timeout   = read_open & read_waiting & (read_wait == READ_PATIENCE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_open    <= 1'b0;
      read_waiting <= 1'b0;
    end
    else if (read_request) begin
      read_open    <= 1'b1;
      read_waiting <= 1'b1;
    end
    else begin
      read_open    <= read_open & !read_complete & !read_timeout;
      read_waiting <= (read_waiting & !read_issue & !read_timeout) | read_cancelled;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_wait <= '0;
    end
    else if (read_wait != READ_PATIENCE) begin
      read_wait <= read_wait + 6'd1;
    end
  end

  assign answer       = read_complete | read_timeout;
  assign answer_error = read_timeout;
  assign answer_data  = state_s5;

  // ------------------------------------------------------------------------
  // Stage 6
  // ------------------------------------------------------------------------
  // An ageing step moves each time that lies more than 2^29 behind the
  // timestamp up to 2^29 behind it. Read as t - ts, such a time lies
  // between 2^28 and 2^32 - 2^29 - 1, which the top four bits decide.
  logic [31:0] age_floor;
  logic [3:0]  x_lead;
  logic [3:0]  y_lead;
  logic [31:0] aged_x;
  logic [31:0] aged_y;

  assign age_floor = {timestamp_s5[31:29] - 3'd1, timestamp_s5[28:0]};
  assign x_lead    = 4'((state_s5[31:0] - timestamp_s5) >> 28);
  assign y_lead    = 4'((state_s5[63:32] - timestamp_s5) >> 28);
  assign aged_x    = (x_lead != 4'd0) & (x_lead[3:1] != 3'b111) ? age_floor : state_s5[31:0];
  assign aged_y    = (y_lead != 4'd0) & (y_lead[3:1] != 3'b111) ? age_floor : state_s5[63:32];

  always_ff @(posedge clk) begin
    case (kind_s5)
      KIND_SWEEP : update_s6 <= meter_s5 ? {timestamp_s5, timestamp_s5} : '0;
      KIND_AGE   : update_s6 <= {aged_y, aged_x};
      default    : update_s6 <= state_s5;
    endcase
    write_s6 <= rst_n & valid_s5 & !cancel_s5 & (kind_s5 != KIND_READ) ? 4'(1 << bank_s5) : 4'd0;
    word_s6  <= word_s5;
  end

endmodule
