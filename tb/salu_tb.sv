// ===========================================================================
// salu_tb.sv : self-checking testbench of the stateful ALU stage
// ===========================================================================

module salu_tb;

  import salu_pkg::*;
  import salu_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------------
  localparam int HISTORY      = 16;
  localparam int FRAMES       = 8;
  localparam int MAX_ERRORS   = 20;

  string       test_name      = "workload";
  real         period_ns      = 1.0;
  real         ring_period_ns = 5.0;
  real         ring_phase_ns  = 1.3;
  longint      cycle_limit    = 40000;
  int          error_count    = 0;
  bit          finished       = 1'b0;
  bit          verbose        = 1'b0;
  salu_model   model;

  // ------------------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------------------
  logic                    clk            = 1'b0;
  logic                    rst_n          = 1'b0;
  logic                    in_valid       = 1'b0;
  logic                    in_thread      = 1'b0;
  logic [255:0]            in_key         = '0;
  logic [127:0]            in_operand     = '0;
  logic [31:0]             in_timestamp   = '0;
  logic [15:0]             in_length      = '0;
  logic [63:0]             in_instr       = '0;
  logic                    out_valid;
  logic                    out_thread;
  logic [255:0]            out_result;
  logic [15:0]             out_flag;
  logic                    pt_in_valid    = 1'b0;
  logic [511:0]            pt_in_data     = '0;
  logic                    pt_out_valid;
  logic [511:0]            pt_out_data;
  logic                    ring_clk       = 1'b0;
  logic                    ring_rst_n     = 1'b0;
  logic                    ring_in_valid  = 1'b0;
  logic                    ring_in_sof    = 1'b0;
  logic [15:0]             ring_in_data   = '0;
  logic                    ring_out_valid;
  logic                    ring_out_sof;
  logic [15:0]             ring_out_data;
  logic                    scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in        = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  salu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_thread      (in_thread),
    .in_key         (in_key),
    .in_operand     (in_operand),
    .in_timestamp   (in_timestamp),
    .in_length      (in_length),
    .in_instr       (in_instr),
    .out_valid      (out_valid),
    .out_thread     (out_thread),
    .out_result     (out_result),
    .out_flag       (out_flag),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Errors and verdict
  // ------------------------------------------------------------------------
  longint cycle  = 0;
  longint rcycle = 0;

  function automatic void stop_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void error(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (error_count >= MAX_ERRORS)
      stop_run();
  endfunction

  function automatic void drain_model();
    while (model.errors.size() > 0)
      error(model.errors.pop_front());
  endfunction

  // ------------------------------------------------------------------------
  // Random stimulus
  // ------------------------------------------------------------------------
  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int i = 0; i < 8; i++)
      key[32*i +: 32] = $urandom;
    return key;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic logic [31:0] random_operand();
    int pick;
    pick = $urandom_range(99);
    if (pick < 60)
      return $urandom_range(255, 1);
    if (pick < 75)
      return $urandom & 32'h00ff_ffff;
    if (pick < 88)
      return 32'hffff_f000 | $urandom_range(4095);
    if (pick < 94)
      return $urandom;
    return 32'h0;
  endfunction

  // ------------------------------------------------------------------------
  // Keys for chosen indices
  // ------------------------------------------------------------------------
  key_solver solver;

  function automatic void solver_setup();
    config_t cfg;
    cfg = model.latest();
    if (!solver.setup(cfg.key_mask, cfg.index_sel))
      error("bench: the index select does not give independent indices");
  endfunction

  function automatic logic [255:0] key_for(logic [ROWS-1:0][9:0] target);
    logic [255:0] key;
    key = solver.key_for(target);
    if ($isunknown(key))
      error("bench: no key for the chosen indices");
    return key;
  endfunction

  // Modes as configured: row_meter[r][t]
  bit row_meter [ROWS][2];

  function automatic logic [ROWS-1:0] meter_rows(int thread);
    logic [ROWS-1:0] meter;
    for (int r = 0; r < ROWS; r++)
      meter[r] = row_meter[r][thread];
    return meter;
  endfunction

  function automatic logic [9:0] word_index(int row, int thread, int bank_bit, int word, int half);
    return solver.word_index(row_meter[row][thread], bank_bit, word, half);
  endfunction

  function automatic logic [ROWS-1:0][9:0] same_word(int thread, int bank_bit, int word, int half, int spread);
    return solver.same_word(meter_rows(thread), bank_bit, word, half, spread);
  endfunction

  function automatic logic [63:0] all_rows(logic [2:0] opcode, logic [4:0] entry);
    return {ROWS{opcode, entry}};
  endfunction

  function automatic logic [127:0] operands(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] d);
    return {d, c, b, a};
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Core monitor: results and pass-through, every cycle
  // ------------------------------------------------------------------------
  packet_t      hist_packet   [HISTORY];
  bit           hist_rst      [HISTORY];
  bit           hist_pt_valid [HISTORY];
  logic [511:0] hist_pt_data  [HISTORY];
  bit           checking      = 1'b0;
  bit           core_in_reset = 1'b0;
  real          reset_start [$];
  real          reset_end [$];
  bit           thread_known  = 1'b0;
  logic         last_thread   = 1'b0;
  bit           pt_known      = 1'b0;
  logic [511:0] last_pt       = '0;
  longint       results_seen  = 0;
  longint       window_from   = -1;
  longint       window_to     = -1;
  longint       window_count  = 0;
  longint       rejects_seen  = 0;
  longint       rejects_planned = 0;
  longint       drops_seen    = 0;
  longint       issued_cycle  = 0;
  logic [255:0] result_log [longint];
  logic [15:0]  flag_log [longint];

  function automatic real core_edge_time();
    return $realtime + period_ns / 2.0;
  endfunction

  function automatic real ring_edge_time();
    return $realtime + ring_period_ns / 2.0;
  endfunction

  function automatic void core_edge();
    packet_t p;
    int      log_first, log_last;
    cycle++;
    p.request.valid     = in_valid;
    p.request.thread    = in_thread;
    p.request.key       = in_key;
    p.request.operand   = in_operand;
    p.request.timestamp = in_timestamp;
    p.request.length    = in_length;
    p.request.instr     = in_instr;
    p.cycle             = cycle;
    model.tick(in_timestamp);
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_start.push_back(core_edge_time());
        reset_end.push_back(1.0e18);
        model.core_reset(cycle);
        if (verbose)
          $display("core reset from cycle %0d, %0.3f ns", cycle, core_edge_time());
        ring_core_reset();
      end
      p.accepted   = 1'b0;
      p.log_before = model.log_now();
      p.log_after  = p.log_before;
      thread_known = 1'b0;
      pt_known     = 1'b0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_end[reset_end.size() - 1] = core_edge_time();
        checking = 1'b1;
        if (verbose)
          $display("core reset ends at cycle %0d, %0.3f ns", cycle, core_edge_time());
        ring_core_reset();
      end
      p.accepted   = model.slot(in_valid, in_thread, log_first, log_last);
      p.log_before = log_first;
      p.log_after  = log_last;
      if (in_valid && !p.accepted) begin
        rejects_seen++;
        if (verbose)
          $display("request of thread %0d rejected at cycle %0d", in_thread, cycle);
      end
    end
    hist_packet[cycle % HISTORY]   = p;
    hist_rst[cycle % HISTORY]      = rst_n;
    hist_pt_valid[cycle % HISTORY] = pt_in_valid;
    hist_pt_data[cycle % HISTORY]  = pt_in_data;
    if (checking && cycle > HISTORY) begin
      check_result();
      check_passthrough();
      model.advance(cycle - 8);
    end
    drain_model();
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      stop_run();
    end
  endfunction

  // The result of the request sampled eight edges ago. A core reset at its edges 1 to 4 drops
  // the request, one at edge 5 or 6 keeps its update but drops its result, and one at edge 7
  // may still let the result out.
  function automatic void check_result();
    longint  s;
    packet_t p;
    int      reset_edge;
    bit      live;
    s = cycle - 8;
    p = hist_packet[s % HISTORY];
    reset_edge = 8;
    for (int e = 7; e >= 1; e--)
      if (!hist_rst[(s + e) % HISTORY])
        reset_edge = e;
    live = p.request.valid && hist_rst[s % HISTORY];
    if (live && reset_edge >= 7) begin
      if (out_valid === 1'b1) begin
        if (out_thread !== p.request.thread)
          error($sformatf("out_thread %0d for a request of thread %0d from cycle %0d", out_thread,
                          p.request.thread, s));
        model.process(p, out_result, out_flag, 1'b1);
        result_log[s] = out_result;
        flag_log[s]   = out_flag;
        results_seen++;
        if (cycle >= window_from && cycle < window_to)
          window_count++;
      end else if (reset_edge == 7) begin
        model.process(p, '0, '0, 1'b0);
        drops_seen++;
      end else begin
        error($sformatf("out_valid is %b eight cycles after the request of cycle %0d", out_valid, s));
      end
    end else begin
      if (live) begin
        if (reset_edge >= 5)
          model.process(p, '0, '0, 1'b0);
        drops_seen++;
      end
      if (out_valid !== 1'b0) begin
        if (live)
          error($sformatf("out_valid is %b for the request of cycle %0d, with a core reset at its edge %0d",
                          out_valid, s, reset_edge));
        else
          error($sformatf("out_valid is %b with no request eight cycles before", out_valid));
      end
    end
    if (out_valid !== 1'b1 && (out_result !== '0 || out_flag !== '0))
      error($sformatf("out_result or out_flag not zero with out_valid low (flags 0x%0h)", out_flag));
    if (out_valid === 1'b1) begin
      thread_known = 1'b1;
      last_thread  = out_thread;
    end else if (thread_known && out_thread !== last_thread && reset_edge == 8) begin
      error("out_thread changed with out_valid low");
    end
  endfunction

  // Beats two edges ago, and the data held while invalid
  function automatic void check_passthrough();
    longint s;
    bit     expect_valid, optional;
    s            = cycle - 2;
    expect_valid = hist_pt_valid[s % HISTORY] && hist_rst[s % HISTORY];
    optional     = !hist_rst[(cycle - 1) % HISTORY];
    if (expect_valid) begin
      if (pt_out_valid === 1'b1) begin
        if (pt_out_data !== hist_pt_data[s % HISTORY])
          error($sformatf("pt_out_data differs from the beat of cycle %0d", s));
        last_pt  = hist_pt_data[s % HISTORY];
        pt_known = 1'b1;
      end else if (optional) begin
        pt_known = 1'b0;
      end else begin
        error($sformatf("pt_out_valid is %b two cycles after a beat", pt_out_valid));
      end
    end else begin
      if (pt_out_valid !== 1'b0)
        error($sformatf("pt_out_valid is %b two cycles after an idle cycle", pt_out_valid));
      else if (pt_known && pt_out_data !== last_pt)
        error("pt_out_data changed while pt_out_valid was low");
    end
  endfunction

  // Sampled half a cycle ahead of the edge, where inputs and outputs are stable
  always @(negedge clk)
    core_edge();

  // ------------------------------------------------------------------------
  // Ring stop model: outcome of the last access as the stop must report it
  // ------------------------------------------------------------------------
  localparam int NO_ACCESS = 0;
  localparam int PENDING   = 1;
  localparam int DONE      = 2;
  localparam int FAILED    = 3;

  int          acc_state     = NO_ACCESS;
  int          acc_id        = 0;
  bit          acc_write     = 1'b0;
  logic [15:0] acc_addr      = '0;
  logic [63:0] acc_wdata     = '0;
  int          acc_kind      = 0;
  int          acc_expect    = 0;
  real         acc_time      = 0.0;
  bit          acc_seen [4];
  logic [63:0] acc_data [4];
  real         last_response = 0.0;
  bit          last_accepted = 1'b0;
  int          bank_expect   = 0;
  bit          stop_maybe_discard = 1'b0;
  bit          ring_in_reset = 1'b1;
  bit          ring_checking = 1'b0;
  logic [3:0]  response_status = '0;
  logic [63:0] response_data   = '0;
  int          response_count  = 0;
  logic        ring_cut_mark   = 1'b0;

  function automatic real answer_bound();
    return 10.0 * ring_period_ns + 80.0 * period_ns;
  endfunction

  // The stop must see the core in reset at t.
  function automatic bit core_blocks(real t);
    foreach (reset_start[i])
      if (t >= reset_start[i] + 3.0 * ring_period_ns && t < reset_end[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // A core reset may or may not be seen at t.
  function automatic bit core_near(real from, real to);
    foreach (reset_start[i])
      if (to >= reset_start[i] - ring_period_ns && from < reset_end[i] + 3.0 * ring_period_ns + 0.5)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void core_reset_flag(real t, real from, output bit may, output bit must);
    real lo, hi;
    may  = 1'b0;
    must = 1'b0;
    foreach (reset_start[i]) begin
      if (reset_start[i] < t && reset_end[i] + 3.0 * ring_period_ns + 0.5 > from)
        may = 1'b1;
      lo = reset_start[i] + 3.0 * ring_period_ns;
      if (from + ring_period_ns > lo)
        lo = from + ring_period_ns;
      hi = reset_end[i];
      if (t - ring_period_ns < hi)
        hi = t - ring_period_ns;
      if (lo <= hi)
        must = 1'b1;
    end
  endfunction

  // A core reset began in (from, to).
  function automatic bit core_reset_began(real from, real to);
    foreach (reset_start[i])
      if (reset_start[i] > from && reset_start[i] < to)
        return 1'b1;
    return 1'b0;
  endfunction

  // Called at the first and the last edge of a core reset
  function automatic void ring_core_reset();
    if (acc_state == PENDING && acc_expect == 0)
      acc_expect = 2;
    stop_maybe_discard = 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Ring monitor: every beat, two ring cycles through the stop
  // ------------------------------------------------------------------------
  // Expectation of each input beat: 0 dropped, 1 free, 2 passed, 3 addressed header,
  // 4 addressed beat
  int           rx_kind  [8];
  bit           rx_sof   [8];
  logic [15:0]  rx_data  [8];
  int           rx_frame [8];
  int           rx_beat  [8];
  bit           rx_maybe [8];
  bit           rrst     [8];

  logic [15:0]  fr_in      [FRAMES][6];
  logic [15:0]  fr_out     [FRAMES][6];
  real          fr_time    [FRAMES];
  longint       fr_cycle   [FRAMES];
  bit           fr_cut     [FRAMES];
  bit           fr_addr    [FRAMES];
  bit           fr_lost    [FRAMES];
  logic [3:0]   fr_status  [FRAMES];
  int           fr_outcome [FRAMES];
  bit           fr_acc_write [FRAMES];
  int           fr_acc_kind  [FRAMES];
  logic [15:0]  fr_acc_addr  [FRAMES];
  int           fr_acc_id    [FRAMES];
  bit           fr_accepted  [FRAMES];
  int           frame_number = 0;
  bit           stop_discard = 1'b1;
  bit           in_frame     = 1'b0;
  int           beat_index   = 0;
  int           current      = 0;

  function automatic string command_name(logic [3:0] cmd);
    case (cmd)
      RING_POLL:  return "POLL";
      RING_WRITE: return "WRITE";
      RING_READ:  return "READ";
      default:    return $sformatf("command %0d", cmd);
    endcase
  endfunction

  function automatic void ring_edge();
    int j;
    rcycle++;
    j = rcycle % 8;
    rrst[j] = ring_rst_n;
    if (ring_checking)
      check_ring_output();
    if (!ring_rst_n) begin
      rx_kind[j]    = 0;
      rx_maybe[j]   = 1'b0;
      stop_discard  = 1'b1;
      in_frame      = 1'b0;
      ring_in_reset = 1'b1;
      acc_state     = NO_ACCESS;
      last_response = ring_edge_time();
      last_accepted = 1'b0;
      return;
    end
    if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      last_response = ring_edge_time();
      ring_checking = 1'b1;
    end
    parse_ring_input(j);
  endfunction

  function automatic void parse_ring_input(int j);
    logic [7:0] hop;
    logic [3:0] cmd;
    rx_sof[j]   = ring_in_sof;
    rx_data[j]  = ring_in_data;
    rx_maybe[j] = stop_maybe_discard && !ring_in_sof;
    rx_kind[j]  = 0;
    if (ring_in_valid !== 1'b1)
      return;
    if (ring_in_sof) begin
      frame_number++;
      current               = frame_number % FRAMES;
      hop                   = ring_in_data[15:8];
      cmd                   = ring_in_data[7:4];
      fr_in[current][0]     = ring_in_data;
      fr_time[current]      = ring_edge_time();
      fr_cycle[current]     = cycle;
      fr_cut[current]       = ring_cut_mark;
      fr_addr[current]      = !cmd[3] && hop == 0;
      fr_lost[current]      = 1'b0;
      fr_accepted[current]  = 1'b0;
      in_frame              = 1'b1;
      beat_index            = 0;
      stop_discard          = 1'b0;
      stop_maybe_discard    = 1'b0;
      rx_kind[j]            = fr_addr[current] ? 3 : 2;
      rx_frame[j]           = current;
      rx_beat[j]            = 0;
      return;
    end
    if (stop_discard)
      return;
    if (!in_frame) begin
      rx_kind[j] = 1;
      return;
    end
    beat_index++;
    fr_in[current][beat_index] = ring_in_data;
    rx_kind[j]  = fr_addr[current] ? 4 : 2;
    rx_frame[j] = current;
    rx_beat[j]  = beat_index;
    if (beat_index == 5) begin
      in_frame = 1'b0;
      if (fr_addr[current] && !fr_cut[current] && fr_accepted[current] && !fr_lost[current])
        start_access(current);
    end
  endfunction

  function automatic void check_ring_output();
    int          k, f, b;
    bit          optional;
    logic [15:0] expect_data;
    logic [15:0] header;
    k        = (rcycle - 2) % 8;
    optional = !rrst[(rcycle - 1) % 8] || rx_maybe[k];
    f        = rx_frame[k];
    b        = rx_beat[k];
    if (ring_out_valid !== 1'b1) begin
      if (ring_out_valid !== 1'b0)
        error($sformatf("ring_out_valid is %b", ring_out_valid));
      if (rx_kind[k] >= 2) begin
        if (!optional)
          error($sformatf("ring beat %0d of a frame was not passed on", b));
        if (rx_kind[k] >= 3)
          fr_lost[f] = 1'b1;
      end
      return;
    end
    if (rx_kind[k] == 0) begin
      error("ring_out_valid high for a beat that the stop must drop");
      return;
    end
    if (rx_kind[k] == 1)
      return;
    if (ring_out_sof !== rx_sof[k])
      error($sformatf("ring_out_sof is %b on beat %0d", ring_out_sof, b));
    header = fr_in[f][0];
    if (rx_kind[k] == 2) begin
      expect_data = rx_data[k];
      if (b == 0 && !header[7] && header[15:8] != 0)
        expect_data = {header[15:8] - 8'd1, header[7:0]};
      if (ring_out_data !== expect_data)
        error($sformatf("passed ring beat %0d is 0x%04h, expected 0x%04h", b, ring_out_data, expect_data));
      return;
    end
    fr_out[f][b] = ring_out_data;
    if (fr_lost[f])
      return;
    if (b == 0) begin
      if (ring_out_data[15:4] !== {8'h00, 1'b1, header[6:4]})
        error($sformatf("response header 0x%04h to request header 0x%04h", ring_out_data, header));
      if (!fr_cut[f])
        check_status(f, ring_out_data[3:0]);
      return;
    end
    if (b == 1) begin
      if (ring_out_data !== fr_in[f][1])
        error($sformatf("response address 0x%04h, request address 0x%04h", ring_out_data, fr_in[f][1]));
      return;
    end
    if (b == 5 && !fr_cut[f])
      finish_response(f, {fr_out[f][5], fr_out[f][4], fr_out[f][3], fr_out[f][2]});
  endfunction

  function automatic void check_status(int f, logic [3:0] s);
    real        t;
    logic [3:0] cmd;
    bit         is_access, may, must, near;
    int         expect_accept;
    string      where;
    t         = fr_time[f];
    cmd       = fr_in[f][0][7:4];
    is_access = cmd == RING_WRITE || cmd == RING_READ;
    near      = core_near(acc_time, t);
    where     = $sformatf("response to the %s frame of %0.3f ns, status 0x%0h", command_name(cmd), t, s);
    if (s[STATUS_DONE] && s[STATUS_FAILED])
      error({where, ": done and failed together"});
    case (acc_state)
      NO_ACCESS: begin
        if (s[STATUS_DONE] || s[STATUS_FAILED])
          error({where, ": an outcome with no access since the ring reset"});
      end
      PENDING: begin
        if (s[STATUS_DONE] || s[STATUS_FAILED]) begin
          if (s[STATUS_DONE] && acc_expect == 1)
            error($sformatf("%s: access to 0x%04h completed, expected to fail", where, acc_addr));
          if (s[STATUS_FAILED] && acc_expect == 0)
            error($sformatf("%s: access to 0x%04h failed, expected to complete", where, acc_addr));
          if (s[STATUS_FAILED] && acc_kind == ACCESS_BANK && !near && t < acc_time + 64.0 * period_ns)
            error($sformatf("%s: bank read failed %0.1f ns after its frame, before 64 cycles", where, t - acc_time));
          acc_state = s[STATUS_DONE] ? DONE : FAILED;
          if (s[STATUS_DONE] && acc_write)
            model.write_end(fr_cycle[f]);
        end else if (t > acc_time + answer_bound() && !near) begin
          error($sformatf("%s: access to 0x%04h not answered after %0.1f ns", where, acc_addr, t - acc_time));
        end
      end
      default: begin
        if (s[STATUS_DONE] != (acc_state == DONE) || s[STATUS_FAILED] != (acc_state == FAILED))
          error($sformatf("%s: the outcome %s changed without a new access", where,
                          acc_state == DONE ? "done" : "failed"));
      end
    endcase

    if (!is_access)
      expect_accept = 0;
    else if (core_blocks(t))
      expect_accept = 0;
    else if (acc_state == PENDING)
      expect_accept = 0;
    else if (core_near(t, t))
      expect_accept = 2;
    else
      expect_accept = 1;
    if (expect_accept != 2 && s[STATUS_ACCEPTED] != expect_accept[0])
      error($sformatf("%s: accepted is %b, expected %0d", where, s[STATUS_ACCEPTED], expect_accept));

    if (verbose)
      $display("ring %s: accepted %b done %b failed %b core_reset %b, last access %0d to 0x%04h", where,
               s[STATUS_ACCEPTED], s[STATUS_DONE], s[STATUS_FAILED], s[STATUS_CORE_RESET], acc_state, acc_addr);
    core_reset_flag(t, last_response, may, must);
    // An accepted access shows that the stop had seen the end of every earlier core reset.
    if (last_accepted && !core_reset_began(last_response - 3.0 * ring_period_ns, t))
      may = 1'b0;
    if (s[STATUS_CORE_RESET] && !may)
      error({where, ": core_reset set with no core reset since the last response"});
    if (!s[STATUS_CORE_RESET] && must)
      error({where, ": core_reset clear after a core reset"});
    last_response = t;
    last_accepted = s[STATUS_ACCEPTED] && is_access;

    fr_status[f]    = s;
    fr_outcome[f]   = acc_state;
    fr_acc_write[f] = acc_write;
    fr_acc_kind[f]  = acc_kind;
    fr_acc_addr[f]  = acc_addr;
    fr_acc_id[f]    = acc_id;
    fr_accepted[f]  = s[STATUS_ACCEPTED] && is_access;
  endfunction

  function automatic void start_access(int f);
    logic [3:0] cmd;
    cmd        = fr_in[f][0][7:4];
    acc_id++;
    acc_state  = PENDING;
    acc_write  = cmd == RING_WRITE;
    acc_addr   = fr_in[f][1];
    acc_wdata  = {fr_in[f][5], fr_in[f][4], fr_in[f][3], fr_in[f][2]};
    acc_kind   = classify(acc_write, acc_addr);
    acc_time   = ring_edge_time();
    acc_seen[acc_id % 4] = 1'b0;
    case (acc_kind)
      ACCESS_FAIL: acc_expect = 1;
      ACCESS_BANK: acc_expect = bank_expect;
      ACCESS_FREE: acc_expect = 2;
      default:     acc_expect = 0;
    endcase
    if (acc_expect == 0 && (core_near(fr_time[f], acc_time) || core_in_reset))
      acc_expect = 2;
    if (acc_write)
      void'(model.write_start(acc_addr, acc_wdata, cycle));
  endfunction

  function automatic void finish_response(int f, logic [63:0] data);
    int          id;
    int          row;
    logic [63:0] expect_value;
    id  = fr_acc_id[f] % 4;
    row = fr_acc_addr[f][14:12];
    if (fr_outcome[f] == FAILED) begin
      if (data !== 64'h0)
        error($sformatf("failed access to 0x%04h returned data 0x%016h", fr_acc_addr[f], data));
    end else if (fr_outcome[f] == DONE) begin
      if (fr_acc_write[f]) begin
        if (data !== 64'h0)
          error($sformatf("write to 0x%04h returned data 0x%016h", fr_acc_addr[f], data));
      end else if (acc_seen[id]) begin
        if (data !== acc_data[id])
          error($sformatf("read data of 0x%04h changed from 0x%016h to 0x%016h between responses",
                          fr_acc_addr[f], acc_data[id], data));
      end else begin
        acc_seen[id] = 1'b1;
        acc_data[id] = data;
        case (fr_acc_kind[f])
          ACCESS_REGISTER: begin
            expect_value = model.read_register(fr_acc_addr[f], cycle);
            if (data !== expect_value)
              error($sformatf("ring read of 0x%04h returned 0x%016h, expected 0x%016h", fr_acc_addr[f], data,
                              expect_value));
          end
          ACCESS_STATE: void'(model.state_read(row, data, cycle));
          ACCESS_BANK:  model.bank_read(row, fr_acc_addr[f][9:0], data, cycle);
          default: ;
        endcase
      end
    end
    response_status = fr_status[f];
    response_data   = data;
    response_count++;
  endfunction

  // Sampled half a cycle ahead of the edge, where inputs and outputs are stable
  always @(negedge ring_clk)
    ring_edge();

  // ------------------------------------------------------------------------
  // Core drivers
  // ------------------------------------------------------------------------
  // Inputs change a fraction of a cycle after the edge. Every cycle starts idle with random
  // fields, and a task that issues a request overrides them later in the same cycle.
  int           pt_load = 60;

  // Time in timestamp units, driven in every cycle. A jump is added once at the next edge.
  logic [31:0]  clock_ts = 32'h0000_1000;
  logic [31:0]  ts_step  = 32'd1;
  logic [31:0]  ts_jump  = 32'd0;

  // Timestamp of a request issued the given number of cycles from now. Right at a rising edge the
  // driver has not yet stepped the clock for the cycle that the edge starts.
  function automatic logic [31:0] time_in(int cycles);
    real phase;
    phase = $realtime - period_ns / 2.0;
    phase = phase - $floor(phase / period_ns) * period_ns;
    if (phase < 1.5 * core_skew())
      cycles++;
    return clock_ts + ts_jump + 32'(cycles) * ts_step;
  endfunction

  function automatic void jump(logic [31:0] units);
    ts_jump += units;
  endfunction

  function automatic real core_skew();
    return 0.1 * period_ns;
  endfunction

  always @(posedge clk) begin
    #(core_skew());
    in_valid     = 1'b0;
    in_thread    = $urandom_range(1);
    in_key       = random_key();
    in_operand   = {$urandom, $urandom, $urandom, $urandom};
    clock_ts     = clock_ts + ts_step + ts_jump;
    ts_jump      = 0;
    in_timestamp = clock_ts;
    in_length    = $urandom;
    in_instr     = {$urandom, $urandom};
    pt_in_valid  = $urandom_range(99) < pt_load;
    pt_in_data   = random_beat();
  end

  always @(posedge ring_clk) begin
    #(0.5);
    ring_in_valid = 1'b0;
    ring_in_sof   = $urandom_range(1);
    ring_in_data  = $urandom;
    ring_cut_mark = 1'b0;
  end

  function automatic request_t make_request(logic thread, logic [255:0] key, logic [63:0] instr,
                                            logic [127:0] operand, logic [15:0] length);
    request_t r;
    r.valid     = 1'b1;
    r.thread    = thread;
    r.key       = key;
    r.instr     = instr;
    r.operand   = operand;
    r.timestamp = '0;
    r.length    = length;
    return r;
  endfunction

  // Drives one request in the next cycle, to be sampled at the edge that ends it.
  task automatic issue(request_t r);
    @(posedge clk);
    #(2.0 * core_skew());
    issued_cycle = cycle + 1;
    in_valid     = r.valid;
    in_thread    = r.thread;
    in_key       = r.key;
    in_operand   = r.operand;
    in_length    = r.length;
    in_instr     = r.instr;
  endtask

  task automatic idle(int n);
    repeat (n)
      @(posedge clk);
  endtask

  // Drives one request in the next cycle, with rst_n at the given level.
  task automatic issue_at_reset(request_t r, logic value);
    @(posedge clk);
    #(2.0 * core_skew());
    issued_cycle = cycle + 1;
    rst_n        = value;
    in_valid     = r.valid;
    in_thread    = r.thread;
    in_key       = r.key;
    in_operand   = r.operand;
    in_length    = r.length;
    in_instr     = r.instr;
  endtask

  // Ends a core reset with a request at the first edge that samples rst_n high.
  task automatic issue_release(request_t r);
    issue_at_reset(r, 1'b1);
  endtask

  // Drives the core reset from the next cycle on.
  task automatic set_reset(logic value);
    @(posedge clk);
    #(2.0 * core_skew());
    rst_n = value;
  endtask

  // ------------------------------------------------------------------------
  // Ring drivers
  // ------------------------------------------------------------------------
  task automatic ring_send(logic [7:0] hop, logic [3:0] cmd, logic [15:0] address, logic [63:0] data,
                           int beats = 6, bit cut = 1'b0);
    logic [15:0] b [6];
    b[0] = {hop, cmd, 4'h0};
    b[1] = address;
    b[2] = data[15:0];
    b[3] = data[31:16];
    b[4] = data[47:32];
    b[5] = data[63:48];
    for (int i = 0; i < beats; i++) begin
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = 1'b1;
      ring_in_sof   = i == 0;
      ring_in_data  = b[i];
      ring_cut_mark = cut;
    end
  endtask

  task automatic ring_idle(int n);
    repeat (n)
      @(posedge ring_clk);
  endtask

  task automatic set_ring_reset(logic value);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = value;
  endtask

  // Ring accesses run in one server process. A test step queues a command and waits for it,
  // which keeps the inlined test processes small.
  typedef struct packed {
    logic        access;
    logic [3:0]  cmd;
    logic [15:0] address;
    logic [63:0] data;
  } ring_command_t;

  ring_command_t ring_commands[$];
  int            ring_requested = 0;
  int            ring_served    = 0;
  logic [3:0]    served_status  = '0;
  logic [63:0]   served_data    = '0;

  // One addressed frame and its response
  task automatic serve_frame(logic [3:0] cmd, logic [15:0] address, logic [63:0] data,
                             output logic [3:0] status, output logic [63:0] rdata);
    int count;
    count = response_count;
    ring_send(8'd0, cmd, address, data);
    ring_idle(3);
    if (response_count == count)
      error($sformatf("no response to the %s frame for 0x%04h", command_name(cmd), address));
    status = response_status;
    rdata  = response_data;
  endtask

  // An access is started, then polled until its outcome.
  initial begin
    ring_command_t c;
    logic [3:0]    status;
    logic [63:0]   rdata;
    int            tries;
    forever begin
      wait (ring_requested > ring_served);
      c = ring_commands[0];
      if (!c.access) begin
        serve_frame(c.cmd, c.address, c.data, status, rdata);
      end else begin
        tries = 0;
        do begin
          serve_frame(c.cmd, c.address, c.data, status, rdata);
          tries++;
        end while (!status[STATUS_ACCEPTED] && tries < 40);
        if (!status[STATUS_ACCEPTED])
          error($sformatf("ring access to 0x%04h never accepted", c.address));
        tries = 0;
        do begin
          serve_frame(RING_POLL, 16'h0, 64'h0, status, rdata);
          tries++;
        end while (!status[STATUS_DONE] && !status[STATUS_FAILED] && tries < 40);
        if (!status[STATUS_DONE] && !status[STATUS_FAILED])
          error($sformatf("ring access to 0x%04h never answered", c.address));
      end
      served_status = status;
      served_data   = rdata;
      void'(ring_commands.pop_front());
      ring_served++;
    end
  end

  task automatic ring_call(logic access, logic [3:0] cmd, logic [15:0] address, logic [63:0] data,
                           output logic [3:0] status, output logic [63:0] rdata);
    int ticket;
    ring_commands.push_back({access, cmd, address, data});
    ring_requested++;
    ticket = ring_requested;
    wait (ring_served >= ticket);
    status = served_status;
    rdata  = served_data;
  endtask

  task automatic ring_transact(logic [3:0] cmd, logic [15:0] address, logic [63:0] data,
                               output logic [3:0] status, output logic [63:0] rdata);
    ring_call(1'b0, cmd, address, data, status, rdata);
  endtask

  task automatic ring_write(logic [15:0] address, logic [63:0] data);
    logic [3:0]  status;
    logic [63:0] rdata;
    ring_call(1'b1, RING_WRITE, address, data, status, rdata);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [63:0] rdata);
    logic [3:0] status;
    ring_call(1'b1, RING_READ, address, 64'h0, status, rdata);
  endtask

  function automatic logic [15:0] row_address(int row, logic [11:0] offset);
    return {row[3:0], offset};
  endfunction

  function automatic logic [15:0] top_address(logic [11:0] offset);
    return {TARGET_TOP, offset};
  endfunction

  function automatic logic [15:0] all_rows_address(logic [11:0] offset);
    return {TARGET_ALL_ROWS, offset};
  endfunction

  // ------------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------------
  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    idle(24);
    set_ring_reset(1'b1);
    set_reset(1'b1);
    idle(6);
  endtask

  // Mode and operand of each row, ageing off; writes CONTROL with the sweep command.
  task automatic set_controls(logic [ROWS-1:0][4:0] control, bit sweep);
    bit same;
    same = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      row_meter[r][0] = control[r][0];
      row_meter[r][1] = control[r][1];
      if (control[r] != control[0])
        same = 1'b0;
    end
    if (same)
      ring_write(all_rows_address(ROW_CONTROL), {55'h0, sweep, 3'h0, control[0]});
    else
      for (int r = 0; r < ROWS; r++)
        ring_write(row_address(r, ROW_CONTROL), {55'h0, sweep, 3'h0, control[r]});
  endtask

  task automatic wait_sweep(logic [ROWS-1:0] rows, int limit);
    logic [63:0] value;
    longint      start;
    start = cycle;
    while (rows != 0 && !finished) begin
      for (int r = 0; r < ROWS; r++)
        if (rows[r]) begin
          ring_read(row_address(r, ROW_STATE), value);
          if (model.sweep_state[r] == 2)
            rows[r] = 1'b0;
        end
      if (cycle - start > limit) begin
        error($sformatf("sweep not done after %0d cycles in rows 0x%02h", limit, rows));
        break;
      end
    end
  endtask

  // Profile entries of every row: {limit_p, rate_p, limit_c, rate_c}
  logic [63:0] profile_table [PROFILES];

  task automatic write_profiles(int count);
    for (int e = 0; e < count; e++)
      ring_write(all_rows_address(ROW_PROFILE_BASE + e), profile_table[e]);
  endtask

  // Reads one word of every bank of every row, through packets.
  task automatic scan_memory(int half);
    logic [ROWS-1:0][9:0] target;
    idle(4);
    for (int w = 0; w < 512; w++)
      for (int t = 0; t < 2; t++) begin
        for (int r = 0; r < ROWS; r++)
          target[r] = word_index(r, t, w / 256, w % 256, half);
        issue(make_request(t, key_for(target), all_rows(OP_READ, 5'd0), {4{$urandom}}, 16'd64));
      end
    idle(12);
  endtask

  // Writes one counter half of every word of every bank, through packets.
  task automatic fill_memory(int half);
    logic [ROWS-1:0][9:0] target;
    idle(4);
    for (int w = 0; w < 512; w++)
      for (int t = 0; t < 2; t++) begin
        for (int r = 0; r < ROWS; r++)
          target[r] = word_index(r, t, w / 256, w % 256, half);
        issue(make_request(t, key_for(target), all_rows(OP_WRITE, 5'd0), {4{32'(w + 1)}}, 16'd64));
      end
    idle(4);
  endtask

  task automatic finish_run();
    idle(16);
    ring_idle(4);
    drain_model();
    if (rejects_seen != rejects_planned)
      error($sformatf("bench: %0d requests rejected, %0d sent against the slots", rejects_seen, rejects_planned));
    $display("run %s: %0d cycles, %0d results, %0d rejected, %0d lost to resets, %0d ring responses",
             test_name, cycle, results_seen, rejects_seen, drops_seen, response_count);
    $display("opcodes executed: READ %0d ADD %0d CMADD %0d METER %0d WRITE %0d MAX %0d, CMADD groups %0d, colors %0d/%0d/%0d",
             model.opcode_seen[OP_READ], model.opcode_seen[OP_ADD], model.opcode_seen[OP_CMADD],
             model.opcode_seen[OP_METER], model.opcode_seen[OP_WRITE], model.opcode_seen[OP_MAX],
             model.group_seen, model.color_seen[0], model.color_seen[1], model.color_seen[2]);
    $display("FIGURE cycles %0d", cycle);
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------------
  logic [255:0] hot_key [2][6];

  function automatic logic [7:0] random_instr(int row, int thread);
    int         pick;
    logic [4:0] entry;
    pick  = $urandom_range(99);
    entry = $urandom_range(7);
    if (pick < 2)
      return {3'd7, entry};
    if (pick < 4)
      return {OP_ADD, 5'd16 + 5'($urandom_range(15))};
    if (pick < 7)
      return {OP_NOP, entry};
    if (!row_meter[row][thread]) begin
      if (pick < 9)
        return {OP_METER, entry};
      if (pick < 30)
        return {OP_ADD, entry};
      if (pick < 58)
        return {OP_CMADD, entry};
      if (pick < 68)
        return {OP_READ, entry};
      if (pick < 78)
        return {OP_WRITE, entry};
      return {OP_MAX, entry};
    end
    if (pick < 10)
      return {pick[0] ? OP_ADD : OP_CMADD, entry};
    if (pick < 72)
      return {OP_METER, entry};
    if (pick < 88)
      return {OP_READ, entry};
    return {OP_WRITE, entry};
  endfunction

  function automatic request_t random_request(int thread);
    logic [255:0] key;
    logic [63:0]  instr;
    logic [127:0] operand;
    key = $urandom_range(1) ? hot_key[thread][$urandom_range(5)] : random_key();
    for (int r = 0; r < ROWS; r++)
      instr[8*r +: 8] = random_instr(r, thread);
    operand = {time_in(1) - $urandom_range(4000), random_operand(), random_operand(), random_operand()};
    return make_request(thread, key, instr, operand, $urandom_range(1518, 64));
  endfunction

  // Requests in every cycle, threads alternating
  task automatic full_rate(int cycles, int first_thread);
    for (int i = 0; i < cycles && !finished; i++)
      issue(random_request((first_thread + i) % 2));
  endtask

  task automatic new_hot_keys();
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 6; k++)
        hot_key[t][k] = random_key();
  endtask

  // Register reads, passing frames and polls beside the traffic
  bit chatter_stop = 1'b0;

  task automatic ring_chatter();
    logic [63:0] value;
    logic [3:0]  status;
    int          pick;
    while (!chatter_stop && !finished) begin
      pick = $urandom_range(9);
      case (pick)
        0: ring_read(top_address(TOP_INDEX_SEL), value);
        1: ring_read(top_address(12'($urandom_range(3))), value);
        2: ring_read(row_address($urandom_range(7), ROW_PROFILE_BASE + 12'($urandom_range(15))), value);
        3: ring_read(row_address($urandom_range(7), ROW_CONTROL), value);
        4: ring_write(row_address($urandom_range(7), ROW_PROFILE_BASE + 12'd12), {$urandom, $urandom});
        5: begin
          ring_send(8'($urandom_range(255, 1)), 4'($urandom_range(7)), $urandom, {$urandom, $urandom});
          ring_idle($urandom_range(2));
        end
        6: begin
          ring_send(8'($urandom_range(255)), 4'($urandom_range(15, 8)), $urandom, {$urandom, $urandom});
          ring_idle($urandom_range(2));
        end
        7: ring_transact(4'($urandom_range(7, 3)), $urandom, {$urandom, $urandom}, status, value);
        8: ring_transact(RING_POLL, 16'h0, 64'h0, status, value);
        default: ring_read(top_address(TOP_STATUS), value);
      endcase
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------------
  localparam logic [31:0] INDEX_SEL_SPREAD = 32'h72D8_FA50;

  // Rate field: exponent e and mantissa m give m * 2^e / 2^16 units per byte
  function automatic logic [15:0] rate(int e, int m);
    return {4'(e), 12'(m)};
  endfunction

  task automatic standard_profiles();
    profile_table[0] = {16'd2,     rate(0, 655),   16'd1,     rate(1, 2620)};
    profile_table[1] = {16'd4,     rate(3, 4095),  16'd1,     rate(4, 4095)};
    profile_table[2] = {16'd0,     rate(15, 4095), 16'd0,     rate(15, 4095)};
    profile_table[3] = {16'hffff,  rate(0, 256),   16'hffff,  rate(0, 255)};
    profile_table[4] = {16'd3,     rate(2, 2048),  16'd2,     rate(6, 3000)};
    profile_table[5] = {16'h0000,  16'd0,          16'h0100,  16'd0};
    profile_table[6] = {16'hffff,  rate(15, 4095), 16'hffff,  rate(15, 4095)};
    profile_table[7] = {16'd1,     rate(8, 2048),  16'd1,     rate(9, 2048)};
  endtask

  task automatic run_workload();
    logic [ROWS-1:0][4:0] control;
    power_up();
    ring_write(top_address(TOP_INDEX_SEL), {32'hffff_ffff, INDEX_SEL_SPREAD});
    ring_write(top_address(TOP_KEY_MASK0 + 12'd1), 64'hffff_0000_ffff_ffff);
    control[0] = 5'b0_00_00;
    control[1] = 5'b0_01_00;
    control[2] = 5'b0_10_00;
    control[3] = 5'b0_00_00;
    control[4] = 5'b0_11_10;
    control[5] = 5'b0_11_01;
    control[6] = 5'b0_11_11;
    control[7] = 5'b0_11_11;
    set_controls(control, 1'b1);
    standard_profiles();
    write_profiles(8);
    wait_sweep(8'hff, 4000);
    new_hot_keys();

    idle(4);
    chatter_stop = 1'b0;
    fork
      ring_chatter();
      begin
        pt_load     = 70;
        window_from = cycle + 108;
        window_to   = window_from + 2800;
        $display("FIGURE window_start_ns %0.1f", $realtime);
        full_rate(3000, 0);
        idle(10);
        $display("FIGURE window_end_ns %0.1f", $realtime);
        $display("FIGURE packets_per_kcycle %0d", window_count * 1000 / (window_to - window_from));
        chatter_stop = 1'b1;
      end
    join
  endtask

  // ------------------------------------------------------------------------
  // Directed sequences
  // ------------------------------------------------------------------------
  function automatic logic [63:0] row_instr(logic [7:0] r0, logic [7:0] r1, logic [7:0] r2, logic [7:0] r3,
                                            logic [7:0] r4, logic [7:0] r5, logic [7:0] r6, logic [7:0] r7);
    return {r7, r6, r5, r4, r3, r2, r1, r0};
  endfunction

  function automatic logic [7:0] op(logic [2:0] opcode, logic [4:0] entry);
    return {opcode, entry};
  endfunction

  // One request of the thread, then one idle cycle, so that packets of a thread are two cycles
  // apart. A change of thread waits three idle cycles, which realigns the slots.
  logic last_pair_thread = 1'b0;

  task automatic slot_pair(logic thread, logic [255:0] key, logic [63:0] instr, logic [127:0] operand,
                           logic [15:0] length = 16'd100);
    if (thread != last_pair_thread)
      idle(2);
    last_pair_thread = thread;
    issue(make_request(thread, key, instr, operand, length));
    idle(1);
  endtask

  task automatic both_threads(logic [255:0] key0, logic [255:0] key1, logic [63:0] instr, logic [127:0] operand,
                              logic [15:0] length = 16'd100);
    issue(make_request(1'b0, key0, instr, operand, length));
    issue(make_request(1'b1, key1, instr, operand, length));
  endtask

  // Basic configuration: spread index select, controls with a sweep, profiles, and the sweep's end
  task automatic configure(logic [ROWS-1:0][4:0] control, int profiles);
    ring_write(top_address(TOP_INDEX_SEL), {32'h0, INDEX_SEL_SPREAD});
    set_controls(control, 1'b1);
    write_profiles(profiles);
    wait_sweep(8'hff, 4000);
    solver_setup();
  endtask

  function automatic logic [ROWS-1:0][4:0] controls(logic [4:0] c0, logic [4:0] c1, logic [4:0] c2, logic [4:0] c3,
                                                    logic [4:0] c4, logic [4:0] c5, logic [4:0] c6, logic [4:0] c7);
    return {c7, c6, c5, c4, c3, c2, c1, c0};
  endfunction

  // ------------------------------------------------------------------------
  // Run: ops
  // ------------------------------------------------------------------------
  task automatic run_ops();
    logic [255:0] key_a, key_b, key_c, key_m;
    logic [63:0]  value;
    logic [3:0]   status;
    power_up();
    profile_table[0] = {16'h0000, 16'd0,           16'h0100, 16'd0};
    profile_table[1] = {16'hffff, rate(0, 655),    16'hffff, rate(1, 655)};
    profile_table[2] = {16'd1,    rate(4, 2000),   16'd1,    rate(5, 2000)};
    profile_table[3] = {16'h0001, 16'd0,           16'h0000, 16'd0};
    profile_table[4] = {16'd800,  rate(15, 4095),  16'd2,    rate(12, 100)};
    profile_table[5] = {16'd3,    rate(0, 2),      16'd2,    rate(0, 5)};
    configure(controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                       5'b0_00_00, 5'b0_01_00, 5'b0_10_01, 5'b0_11_11), 6);
    ring_write(row_address(5, ROW_PROFILE_BASE + 12'd4), {16'h0000, rate(7, 7), 16'h0040, rate(11, 11)});

    // CMADD on one word back to back, the thread's packets two cycles apart
    key_a = key_for(same_word(0, 0, 10, 0, 1));
    key_b = key_for(same_word(1, 1, 10, 0, 1));
    issue(make_request(0, key_a, all_rows(OP_WRITE, 5'd0), operands(32'h100, 32'h80, 32'h300, 32'h40), 16'd100));
    issue(make_request(1, key_b, all_rows(OP_WRITE, 5'd0), operands(32'h7, 32'h9, 32'h8, 32'h6), 16'd100));
    for (int i = 0; i < 10; i++) begin
      jump(32'd50);
      issue(make_request(0, key_a, all_rows(OP_CMADD, 5'(i % 2)), operands(32'd5, 32'd3, 32'd7, 32'd1), 16'd100));
      issue(make_request(1, key_b, all_rows(OP_CMADD, 5'd0), operands(32'd1, 32'd2, 32'd3, 32'd4), 16'd100));
    end
    for (int i = 0; i < 6; i++)
      slot_pair(0, key_a, all_rows(OP_CMADD, 5'd5), operands(32'd2, 32'd2, 32'd9, 32'd4));
    slot_pair(0, key_a, all_rows(OP_READ, 5'd0), '0);
    idle(4);

    // Both halves of one word, each packet seeing the other's update
    key_a = key_for(same_word(0, 1, 40, 0, 3));
    key_b = key_for(same_word(0, 1, 40, 1, 3));
    for (int i = 0; i < 4; i++) begin
      slot_pair(0, key_a, all_rows(OP_ADD, 5'd0), operands(32'd5, 32'd3, 32'd7, 32'd1));
      slot_pair(0, key_b, all_rows(OP_ADD, 5'd0), operands(32'd50, 32'd30, 32'd70, 32'd10));
    end
    slot_pair(0, key_b, all_rows(OP_WRITE, 5'd3), operands(32'h0001_0000, 32'hffff, 32'h0001_0001, 32'h7));
    slot_pair(0, key_a, all_rows(OP_MAX, 5'd3), operands(32'h0002_0000, 32'h1, 32'h0001_0001, 32'h3));
    slot_pair(0, key_b, all_rows(OP_CMADD, 5'd3), operands(32'h5, 32'h5, 32'h5, 32'h5));
    slot_pair(0, key_a, all_rows(OP_READ, 5'd3), '0);
    slot_pair(0, key_b, all_rows(OP_READ, 5'd3), '0);
    idle(4);

    // Saturation of ADD and CMADD, WRITE and MAX against the threshold
    key_a = key_for(same_word(0, 0, 70, 1, 5));
    slot_pair(0, key_a, all_rows(OP_WRITE, 5'd1), operands(32'hffff_fff0, 32'hffff_ff00, 32'h7fff_ffff, 32'hffff_ffff));
    slot_pair(0, key_a, all_rows(OP_ADD, 5'd1), operands(32'h20, 32'h10, 32'h8000_0001, 32'h1));
    slot_pair(0, key_a, all_rows(OP_CMADD, 5'd1), operands(32'h20, 32'h10, 32'h1, 32'h0));
    slot_pair(0, key_a, all_rows(OP_MAX, 5'd1), operands(32'hffff_fffe, 32'h5, 32'hffff_ffff, 32'h0));
    slot_pair(0, key_a, all_rows(OP_WRITE, 5'd0), operands(32'h0ff, 32'h100, 32'h101, 32'h0));
    slot_pair(0, key_a, all_rows(OP_CMADD, 5'd0), operands(32'hffff_ffff, 32'hffff_fff0, 32'h1, 32'hffff_ffff));
    slot_pair(0, key_a, all_rows(OP_ADD, 5'd3), operands(32'hffff_ffff, 32'h0, 32'hffff, 32'hffff_fffe));
    slot_pair(0, key_a, all_rows(OP_READ, 5'd3), '0);
    idle(4);

    // Profile entries at and above PROFILES, and rows that take no part in CMADD
    key_a = key_for(same_word(0, 0, 100, 0, 9));
    key_b = key_for(same_word(1, 0, 100, 1, 9));
    slot_pair(0, key_a, all_rows(OP_WRITE, 5'd0), operands(32'd1000, 32'd2000, 32'd3000, 32'd4000));
    slot_pair(0, key_a, row_instr(op(OP_CMADD, 5'd16), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd31), op(OP_CMADD, 5'd0),
                                  op(OP_READ, 5'd16), op(OP_ADD, 5'd20), op(OP_WRITE, 5'd17), op(OP_READ, 5'd31)),
              operands(32'd7, 32'd9, 32'd11, 32'd13));
    slot_pair(0, key_a, row_instr(op(OP_CMADD, 5'd2), op(OP_ADD, 5'd2), op(OP_CMADD, 5'd2), op(OP_NOP, 5'd2),
                                  op(OP_CMADD, 5'd2), op(OP_MAX, 5'd2), op(OP_METER, 5'd2), op(OP_READ, 5'd2)),
              operands(32'd100, 32'd1, 32'd20, 32'd5));
    slot_pair(0, key_a, row_instr(op(3'd7, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0),
                                  op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0)),
              operands(32'd3, 32'd4, 32'd5, 32'd6));
    slot_pair(0, key_a, row_instr(op(OP_CMADD, 5'd15), op(OP_CMADD, 5'd16), op(OP_NOP, 5'd0), op(3'd7, 5'd3),
                                  op(OP_CMADD, 5'd24), op(OP_CMADD, 5'd4), op(OP_CMADD, 5'd1), op(OP_CMADD, 5'd1)),
              operands(32'hffff_ffff, 32'd4, 32'd5, 32'd6));
    slot_pair(0, key_a, all_rows(OP_READ, 5'd4), '0);
    slot_pair(1, key_b, all_rows(OP_WRITE, 5'd0), operands(32'd10, 32'd20, 32'd30, 32'd40));
    slot_pair(1, key_b, row_instr(op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0),
                                  op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0), op(OP_CMADD, 5'd0)),
              operands(32'd3, 32'd4, 32'd5, 32'd6));
    slot_pair(1, key_b, all_rows(OP_READ, 5'd0), '0);
    idle(4);

    // Counter instructions to meter rows and the reverse execute as NOP
    key_m = key_for(same_word(0, 0, 150, 0, 7));
    key_c = key_for(same_word(1, 1, 150, 0, 7));
    idle(3);
    issue(make_request(0, key_m, all_rows(OP_WRITE, 5'd1), {time_in(1) - 32'd500, time_in(1) - 32'd400, 32'd77, 32'd66}, 16'd100));
    issue(make_request(1, key_c, all_rows(OP_WRITE, 5'd1), {time_in(1) - 32'd300, time_in(1) - 32'd200, 32'd55, 32'd44}, 16'd100));
    foreach (instr_set[i]) begin
      both_threads(key_m, key_c, all_rows(instr_set[i], 5'd1), operands(32'd1, 32'd2, 32'hffff_ffff, 32'hffff_0000));
      both_threads(key_m, key_c, all_rows(OP_READ, 5'd1), '0);
    end

    // Meter colors: green, then yellow and red as the arrival times run ahead
    for (int i = 0; i < 12; i++) begin
      jump(32'd300);
      issue(make_request(0, key_m, all_rows(OP_METER, 5'(1 + i % 4)), '0, 16'(64 + 100 * i)));
      issue(make_request(1, key_c, all_rows(OP_METER, 5'(i % 5)), '0, 16'(1500 - 100 * i)));
    end
    idle(8);

    // Edges of every comparison
    idle(3);
    key_a = key_for(same_word(0, 0, 200, 0, 3));
    slot_pair(0, key_a, all_rows(OP_WRITE, 5'd0), operands(32'h0ff, 32'h100, 32'h101, 32'hffff_ffff));
    slot_pair(0, key_a, all_rows(OP_MAX, 5'd0), operands(32'h0ff, 32'h0ff, 32'h102, 32'hffff_ffff));
    slot_pair(0, key_a, all_rows(OP_ADD, 5'd0), operands(32'hffff_ff00, 32'hffff_ff00, 32'h0, 32'h0));
    slot_pair(0, key_a, all_rows(OP_CMADD, 5'd0), operands(32'h0, 32'h0, 32'h0, 32'h0));
    slot_pair(0, key_a, all_rows(OP_WRITE, 5'd1), operands(32'hffff_fffe, 32'hffff_ffff, 32'h0, 32'h1));
    slot_pair(0, key_a, all_rows(OP_CMADD, 5'd1), operands(32'h1, 32'h0, 32'hffff_fffe, 32'hffff_ffff));
    slot_pair(0, key_a, all_rows(OP_ADD, 5'd3), operands(32'h1, 32'h1, 32'hffff, 32'hfffe));
    slot_pair(0, key_a, all_rows(OP_READ, 5'd3), '0);
    key_m = key_for(same_word(0, 1, 210, 0, 1));
    key_c = key_for(same_word(1, 1, 210, 0, 1));
    idle(3);
    meter_edges(key_m, key_c);
    idle(8);

    // Every profile entry, with full-range rates and lengths
    for (int e = 6; e < PROFILES; e++) begin
      profile_table[e] = {16'(e * 4099), 16'(16'hffff - e * 977), 16'(e * 3), 16'(16'hffff - e * 1234)};
      ring_write(all_rows_address(ROW_PROFILE_BASE + 12'(e)), profile_table[e]);
    end
    key_a = key_for(same_word(0, 0, 240, 1, 1));
    slot_pair(0, key_a, all_rows(OP_WRITE, 5'd0), {time_in(1), time_in(1), 32'h5000_0000, 32'h0003_0000});
    for (int e = 0; e < PROFILES; e++) begin
      jump(32'h0100_0000);
      slot_pair(0, key_a, row_instr(op(OP_READ, 5'(e)), op(OP_READ, 5'(e)), op(OP_ADD, 5'(e)), op(OP_MAX, 5'(e)),
                                    op(OP_CMADD, 5'(e)), op(OP_CMADD, 5'(e)), op(OP_METER, 5'(e)), op(OP_METER, 5'(e))),
                operands(32'd1, 32'h0100_0000, 32'h0500_0000, 32'h0000_1000), 16'(16'hffff - 16'(e * 2311)));
    end
    slot_pair(0, key_a, all_rows(OP_READ, 5'd9), '0);
    idle(8);

    // Register map through the ring
    ring_write(row_address(0, ROW_PROFILE_BASE + 12'd16), 64'h1234_5678_9abc_def0);
    ring_read(row_address(0, ROW_PROFILE_BASE + 12'd16), value);
    ring_write(all_rows_address(ROW_PROFILE_BASE + 12'd31), 64'h0fed_cba9_8765_4321);
    ring_read(row_address(6, ROW_PROFILE_BASE + 12'd31), value);
    ring_read(row_address(5, ROW_PROFILE_BASE + 12'd4), value);
    for (int e = 0; e < PROFILES; e++)
      ring_read(row_address(e % ROWS, ROW_PROFILE_BASE + 12'(e)), value);
    ring_read(row_address(3, ROW_CONTROL), value);
    ring_read(row_address(7, ROW_CONTROL), value);
    ring_write(row_address(2, 12'h042), 64'h1);
    ring_read(row_address(2, 12'h100), value);
    ring_read(row_address(2, 12'h800), value);
    ring_write(row_address(1, ROW_BANK_BASE + 12'h005), 64'hdead_beef);
    ring_write(all_rows_address(ROW_BANK_BASE), 64'hdead_beef);
    ring_read({4'd9, ROW_CONTROL}, value);
    ring_write({4'd14, ROW_CONTROL}, 64'h3);
    ring_read(all_rows_address(ROW_CONTROL), value);
    ring_write(top_address(TOP_INDEX_SEL), {32'hffff_ffff, INDEX_SEL_SPREAD});
    ring_read(top_address(TOP_INDEX_SEL), value);
    for (int k = 0; k < 4; k++)
      ring_read(top_address(TOP_KEY_MASK0 + 12'(k)), value);
    ring_read(top_address(TOP_STATUS), value);
    for (int c = 3; c < 8; c++)
      ring_transact(4'(c), 16'h8004, 64'h0, status, value);
    ring_send(8'd1, RING_READ, 16'h8004, 64'h0);
    ring_send(8'd200, RING_WRITE, 16'h8004, 64'h1111_2222_3333_4444);
    ring_send(8'd0, 4'd9, 16'h8004, 64'h5555_6666_7777_8888);
    ring_send(8'd7, 4'd15, 16'h0400, 64'h0);
    ring_idle(4);
    for (int r = 0; r < ROWS; r++) begin
      ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'b00, 8'(10 + r)}), value);
      ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'b01, 8'(40 + 3 * r)}), value);
      ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'b00, 8'(150 + 7 * r)}), value);
    end
    scan_memory(1);
  endtask

  logic [2:0]  instr_set [4] = '{OP_ADD, OP_CMADD, OP_MAX, OP_METER};

  // Distances d = t - ts at the edges of the meter's compares, with committed and peak
  // tolerances of 2048 and 3072 (profile 5)
  logic [31:0] meter_edge [12] = '{32'd2048, 32'd2049, 32'd3072, 32'd3073, 32'd0, 32'd1, 32'h0fff_ffff,
                                   32'h1000_0000, 32'hffff_ffff, 32'h8000_0000, 32'h7fff_ffff, 32'h0400_0000};

  // Each stored time is written two cycles before the METER that meets it, both threads in turn.
  task automatic meter_edges(logic [255:0] key_m, logic [255:0] key_c);
    logic [31:0] base;
    foreach (meter_edge[i]) begin
      base = time_in(1);
      issue(make_request(0, key_m, all_rows(OP_WRITE, 5'd5), {32'd0, base + 32'd2 + meter_edge[i], 32'd0, 32'd0},
                         16'd10));
      issue(make_request(1, key_c, all_rows(OP_WRITE, 5'd5), {base + 32'd3 + meter_edge[i], 32'd0, 32'd0, 32'd0},
                         16'd10));
      issue(make_request(0, key_m, all_rows(OP_METER, 5'd5), '0, 16'd10));
      issue(make_request(1, key_c, all_rows(OP_METER, 5'd5), '0, 16'(3 + i)));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: pinned
  // ------------------------------------------------------------------------
  bit           pin_stop = 1'b0;
  logic [255:0] pinned_key [16];

  // Thread 0 addresses bank 0 in every row and every one of its slots.
  task automatic pinned_flow(int thread1_mode);
    logic [2:0]   opcode;
    logic [63:0]  instr;
    while (!pin_stop && !finished) begin
      for (int r = 0; r < ROWS; r++) begin
        case ($urandom_range(3))
          0:       opcode = OP_ADD;
          1:       opcode = OP_CMADD;
          2:       opcode = OP_MAX;
          default: opcode = OP_READ;
        endcase
        instr[8*r +: 8] = {opcode, 5'd0};
      end
      issue(make_request(0, pinned_key[$urandom_range(15)], instr,
                         operands($urandom_range(99, 1), $urandom_range(99, 1), $urandom_range(99, 1),
                                  $urandom_range(99, 1)), 16'd64));
      if (thread1_mode == 0)
        idle(1);
      else
        issue(random_request(1));
    end
  endtask

  task automatic make_pinned_keys();
    for (int k = 0; k < 16; k++)
      pinned_key[k] = key_for(same_word(0, 0, 100 + k, k % 2, 1));
  endtask

  task automatic prefill(logic [255:0] key, logic thread);
    slot_pair(thread, key, all_rows(OP_WRITE, 5'd0),
              operands($urandom_range(999, 100), $urandom_range(999, 100), $urandom_range(999, 100),
                       $urandom_range(999, 100)), 16'd64);
  endtask

  task automatic run_pinned();
    logic [63:0]  value;
    logic [255:0] key;
    longint       swept;
    power_up();
    profile_table[0] = {16'h0000, 16'd0, 16'h0100, 16'd0};
    configure(controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                       5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00), 1);
    make_pinned_keys();
    for (int k = 0; k < 16; k++)
      prefill(pinned_key[k], 1'b0);
    key = key_for(same_word(0, 1, 7, 0, 0));
    prefill(key, 1'b0);
    new_hot_keys();
    idle(4);

    pin_stop = 1'b0;
    fork
      pinned_flow(1);
      begin
        ring_idle(4);
        set_controls(controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                              5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00), 1'b1);
        swept = cycle;
        bank_expect = 1;
        ring_read(row_address(3, ROW_BANK_BASE + 12'd100), value);
        bank_expect = 0;
        ring_read(row_address(3, ROW_BANK_BASE + 12'h107), value);
        ring_write(row_address(2, ROW_PROFILE_BASE + 12'd5), 64'h0102_0304_0506_0708);
        ring_read(row_address(2, ROW_PROFILE_BASE + 12'd5), value);
        while (cycle < swept + 1800)
          ring_idle(1);
        for (int r = 0; r < ROWS; r++) begin
          ring_read(row_address(r, ROW_STATE), value);
          if (model.sweep_state[r] == 2)
            error($sformatf("sweep of row %0d ended while bank 0 was used in every slot", r));
        end
        bank_expect = 1;
        ring_read(row_address(6, ROW_BANK_BASE + 12'd101), value);
        busy_stop_frames();
        bank_expect = 0;
        pin_stop = 1'b1;
        wait_sweep(8'hff, 3000);
        ring_read(row_address(3, ROW_BANK_BASE + 12'd100), value);
        ring_read(row_address(0, ROW_BANK_BASE + 12'd107), value);
      end
    join
    idle(4);
    for (int r = 0; r < ROWS; r++)
      bypass_read(r);
    for (int r = 0; r < ROWS; r++)
      for (int offset = 0; offset < 3; offset++)
        realigned_read(r, offset);
    sweep_end_realigned();
    scan_memory(0);
  endtask

  // The last clears of a sweep against realigning requests. Thread 0 holds bank 0 until the other
  // banks are clear. Then thread 1 realigns every tenth cycle and thread 0 six cycles later. Each
  // period lets one clear of bank 0 land and ends on a cancelled clear with no other clear in
  // flight, so the pass over bank 0 ends on such a clear of its last word. That word must still
  // be cleared.
  task automatic sweep_end_realigned();
    logic [255:0] key [6][2];
    longint       start;
    bit           sweeping;
    for (int w = 0; w < 6; w++)
      for (int h = 0; h < 2; h++) begin
        key[w][h] = key_for(same_word(0, 0, 250 + w, h, 0));
        slot_pair(0, key[w][h], all_rows(OP_WRITE, 5'd0), {4{32'(1000 + 10 * w + h)}});
      end
    idle(4);

    pin_stop = 1'b0;
    fork
      pinned_flow(0);
      begin
        set_controls(controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                              5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00), 1'b1);
        start = cycle;
        while (cycle < start + 1100 && !finished)
          idle(1);
        pin_stop = 1'b1;
      end
    join
    idle(3);

    sweeping = 1'b1;
    fork
      begin
        wait_sweep(8'hff, 4000);
        sweeping = 1'b0;
      end
      while (sweeping && !finished) begin
        issue(make_request(1, random_key(), 64'h0, {4{$urandom}}, 16'd64));
        idle(5);
        issue(make_request(0, random_key(), 64'h0, {4{$urandom}}, 16'd64));
        idle(3);
      end
    join
    idle(4);
    for (int w = 0; w < 6; w++)
      for (int h = 0; h < 2; h++)
        slot_pair(0, key[w][h], all_rows(OP_READ, 5'd0), '0);
    idle(8);
  endtask

  // ------------------------------------------------------------------------
  // Bank reads in the first free slot of bank 0
  // ------------------------------------------------------------------------
  // Thread 0 uses bank 0 in every one of its slots until the ring read has surely reached the
  // row, so the read takes the first slot after the last of those packets.
  task automatic hold_bank_zero(logic [15:0] address);
    wait (acc_state == PENDING && acc_addr == address);
    #(24.0 * period_ns);
    pin_stop = 1'b1;
  endtask

  // The two packets before the read write the word, the first to all ones and the second to a
  // value with fewer ones. The read meets the second in the bypass while the bank still holds the
  // first, and must return the second.
  task automatic bypass_read(int row);
    logic [255:0] key_word, key_other;
    logic [15:0]  address;
    logic [63:0]  value;
    logic [31:0]  ones, fewer;
    key_word  = key_for(same_word(0, 0, 60, row % 2, 1));
    key_other = key_for(same_word(0, 1, 60, 0, 1));
    address   = row_address(row, ROW_BANK_BASE + {2'b00, 2'b00, 8'(60 + row)});
    ones      = 32'hffff_ffff;
    fewer     = 32'h2b5c_e6d1;
    pin_stop  = 1'b0;
    fork
      begin
        pinned_flow(0);
        issue(make_request(0, key_word, all_rows(OP_WRITE, 5'd0), {4{ones}}, 16'd64));
        idle(1);
        issue(make_request(0, key_word, all_rows(OP_WRITE, 5'd0), {4{fewer}}, 16'd64));
        idle(1);
        issue(make_request(0, key_other, all_rows(OP_READ, 5'd0), '0, 16'd64));
        idle(1);
      end
      ring_read(address, value);
      hold_bank_zero(address);
    join
    idle(4);
  endtask

  // A request against the alternation two to four cycles after the read's slot cancels the read
  // in flight, which must be issued again and answered.
  task automatic realigned_read(int row, int offset);
    logic [15:0] address;
    logic [63:0] value;
    address  = row_address(row, ROW_BANK_BASE + {2'b00, 2'b00, 8'(80 + 3 * row + offset)});
    pin_stop = 1'b0;
    fork
      begin
        pinned_flow(0);
        idle(2 + offset);
        issue(make_request(offset % 2 == 0, random_key(), 64'h0, {4{$urandom}}, 16'd64));
      end
      ring_read(address, value);
      hold_bank_zero(address);
    join
    idle(4);
  endtask

  // Status of the response to the frame whose header was the given frame number
  function automatic logic [3:0] frame_status(int number);
    return fr_status[number % FRAMES];
  endfunction

  task automatic wait_outcome(output logic [3:0] status);
    logic [63:0] value;
    int          tries;
    tries = 0;
    do begin
      ring_transact(RING_POLL, 16'h0, 64'h0, status, value);
      tries++;
    end while (!status[STATUS_DONE] && !status[STATUS_FAILED] && tries < 40);
  endtask

  // Frames sent straight behind a busy access, while bank 0 is used in every slot of thread 0
  task automatic busy_stop_frames();
    logic [63:0] value;
    logic [3:0]  status;
    int          number;

    // WRITE behind a waiting bank read
    number = frame_number;
    ring_send(8'd0, RING_READ, row_address(1, ROW_BANK_BASE + 12'd103), 64'h0);
    ring_send(8'd0, RING_WRITE, row_address(1, ROW_PROFILE_BASE + 12'd6), 64'h5555_aaaa_5555_aaaa);
    ring_idle(3);
    if (!frame_status(number + 1)[STATUS_ACCEPTED])
      error("READ of a bank-0 word not accepted with no access in progress");
    if (frame_status(number + 2)[STATUS_ACCEPTED])
      error("WRITE accepted while a bank read was in progress");
    wait_outcome(status);
    if (!status[STATUS_FAILED])
      error($sformatf("bank read under traffic in every slot ended with status 0x%0h, expected failed", status));
    ring_read(row_address(1, ROW_PROFILE_BASE + 12'd6), value);
    if (value !== 64'h0)
      error($sformatf("a WRITE that was not accepted changed PROFILE[6] of row 1 to 0x%016h", value));

    // Two WRITEs back to back
    number = frame_number;
    ring_send(8'd0, RING_WRITE, row_address(2, ROW_PROFILE_BASE + 12'd7), 64'h0123_4567_89ab_cdef);
    ring_send(8'd0, RING_WRITE, row_address(2, ROW_PROFILE_BASE + 12'd7), 64'hfedc_ba98_7654_3210);
    ring_idle(3);
    if (!frame_status(number + 1)[STATUS_ACCEPTED] || frame_status(number + 2)[STATUS_ACCEPTED])
      error($sformatf("back-to-back WRITEs accepted as %b and %b, expected 1 and 0",
                      frame_status(number + 1)[STATUS_ACCEPTED], frame_status(number + 2)[STATUS_ACCEPTED]));
    wait_outcome(status);
    ring_read(row_address(2, ROW_PROFILE_BASE + 12'd7), value);
    if (value !== 64'h0123_4567_89ab_cdef)
      error($sformatf("PROFILE[7] of row 2 reads 0x%016h after the first of two WRITEs", value));
    ring_transact(RING_WRITE, row_address(2, ROW_PROFILE_BASE + 12'd7), 64'hfedc_ba98_7654_3210, status, value);
    if (!status[STATUS_ACCEPTED])
      error("WRITE sent again after the first was done not accepted");
    wait_outcome(status);
    ring_read(row_address(2, ROW_PROFILE_BASE + 12'd7), value);
    if (value !== 64'hfedc_ba98_7654_3210)
      error($sformatf("PROFILE[7] of row 2 reads 0x%016h after the WRITE sent again", value));
  endtask

  // ------------------------------------------------------------------------
  // Run: meter_time
  // ------------------------------------------------------------------------
  // Thread 0 keeps METERs on the pinned words of bank 0 in every one of its slots.
  task automatic pinned_meters();
    while (!pin_stop && !finished) begin
      issue(make_request(0, pinned_key[$urandom_range(15)], row_instr(0, 0, 0, 0, op(OP_METER, 5'd0), op(OP_METER, 5'd0),
                                                                       op(OP_METER, 5'd0), op(OP_METER, 5'd0)),
                         '0, 16'($urandom_range(1518, 64))));
      idle(1);
    end
  endtask

  task automatic expect_colors(longint at, logic [1:0] color, string what);
    while (!result_log.exists(at) && !finished)
      @(posedge clk);
    for (int r = 4; r < ROWS; r++)
      if (flag_log[at][2*r +: 2] != color)
        error($sformatf("%s: row %0d color %0d, expected %0d", what, r, flag_log[at][2*r +: 2], color));
  endtask

  task automatic run_meter_time();
    logic [255:0] key [8];
    logic [255:0] key_t1;
    logic [255:0] idle_key [3];
    logic [63:0]  value;
    logic [63:0]  meter_instr;
    logic [63:0]  read_instr;
    logic [31:0]  base;
    logic [31:0]  stored [4];
    longint       at;
    power_up();
    profile_table[0] = {16'd1, rate(0, 655), 16'd1, rate(1, 655)};
    configure(controls(5'b0_00_00, 5'b0_00_00, 5'b0_00_00, 5'b0_00_00,
                       5'b1_00_11, 5'b0_00_11, 5'b1_00_01, 5'b0_00_01), 1);
    for (int i = 0; i < 8; i++)
      key[i] = key_for(same_word(0, i % 2, 20 + i, 0, 1));
    key_t1      = key_for(same_word(1, 0, 60, 0, 1));
    for (int i = 0; i < 3; i++)
      idle_key[i] = key_for(same_word(0, 0, 120 + i, 0, 1));
    meter_instr = row_instr(0, 0, 0, 0, op(OP_METER, 5'd0), op(OP_METER, 5'd0), op(OP_METER, 5'd0), op(OP_METER, 5'd0));
    read_instr  = all_rows(OP_READ, 5'd0);

    // Meters brought up to date
    jump(32'h0100_0000);
    for (int i = 0; i < 8; i++)
      slot_pair(0, key[i], meter_instr, '0, 16'(100 + 10 * i));
    for (int i = 0; i < 3; i++)
      slot_pair(0, idle_key[i], meter_instr, '0, 16'd64);
    slot_pair(1, key_t1, row_instr(0, 0, 0, 0, op(OP_METER, 5'd0), op(OP_METER, 5'd0), op(OP_ADD, 5'd0), op(OP_ADD, 5'd0)),
              operands(32'd12345, 32'd0, 32'd0, 32'd0), 16'd200);
    idle(8);

    // Stored times at the ageing edges. A time 2^28 or more ahead counts as far behind and is aged.
    base      = time_in(1);
    stored[0] = base + 32'd3000 - 32'h2000_0000;
    stored[1] = base - 32'h2000_0001;
    stored[2] = base + 32'h1000_0000 + 32'd3000;
    stored[3] = base + 32'h1000_0000 - 32'd3000;
    for (int i = 0; i < 4; i++)
      slot_pair(i / 2, key_for(same_word(i / 2, i % 2, 230 + i, 0, 1)), all_rows(OP_WRITE, 5'd0),
                operands(stored[i], 32'd0, 32'd0, 32'd0));
    idle(1700);
    model.age_settle(4);
    model.age_settle(6);
    for (int r = 4; r < 8; r++)
      for (int i = 0; i < 4; i++) begin
        if (i >= 2 && (r == 6 || r == 7))
          continue;
        ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'(i), 8'(230 + i + r)}), value);
        if ((r == 4 || r == 6) && (i == 1 || i == 2)) begin
          if (clock_ts - value[31:0] < 32'h2000_0000 || clock_ts - value[31:0] > 32'h2000_1000)
            error($sformatf("row %0d: stored time 0x%08h not aged at 0x%08h", r, value[31:0], clock_ts));
        end else if (value[31:0] != stored[i]) begin
          error($sformatf("row %0d: stored time 0x%08h changed to 0x%08h", r, stored[i], value[31:0]));
        end
      end

    // No traffic while the timestamp runs 2^31 and more ahead in large steps per cycle. A step
    // of 2^19 keeps a pass of about 1,024 cycles well inside the reach of the ahead window.
    ts_step = 32'h0008_0000;
    idle(4300);
    model.age_settle(4);
    model.age_settle(6);
    issue(make_request(0, idle_key[0], meter_instr, '0, 16'd64));
    at = issued_cycle;
    idle(1);
    expect_colors(at, 2'd0, "idle meter after 2^31 units");
    idle(3600);
    model.age_settle(4);
    model.age_settle(6);
    issue(make_request(0, idle_key[1], meter_instr, '0, 16'd64));
    at = issued_cycle;
    idle(12);
    while (!result_log.exists(at) && !finished)
      @(posedge clk);
    for (int r = 4; r < ROWS; r += 2)
      if (flag_log[at][2*r +: 2] != 2'd0)
        error($sformatf("aged meter of row %0d not green after 2^32 - 2^27 units", r));
    ts_step = 32'd1;

    // Aged meters stay correct, the others read as ahead
    for (int i = 0; i < 8; i++)
      slot_pair(0, key[i], meter_instr, '0, 16'd300);
    slot_pair(1, key_t1, read_instr, '0);
    for (int i = 0; i < 8; i++)
      slot_pair(0, key[i], read_instr, '0);
    idle(8);

    // Bank 0 used in every slot of thread 0 while the timestamp runs more than 2^31 ahead. An
    // untouched meter of that bank must then conform.
    make_pinned_keys();
    for (int k = 0; k < 16; k++)
      slot_pair(0, pinned_key[k], meter_instr, '0, 16'd64);
    slot_pair(0, idle_key[2], meter_instr, '0, 16'd64);
    idle(2);
    pin_stop = 1'b0;
    fork
      pinned_meters();
      begin
        ts_step = 32'h0008_0000;
        idle(4300);
        ts_step  = 32'd1;
        pin_stop = 1'b1;
      end
    join
    issue(make_request(0, idle_key[2], meter_instr, '0, 16'd64));
    at = issued_cycle;
    idle(1);
    expect_colors(at, 2'd0, "untouched meter of a pinned bank after 2^31 units");

    // A sweep clears meters to the timestamp of each clear's slot
    ring_write(row_address(4, ROW_CONTROL), {55'h0, 1'b1, 3'h0, 5'b1_00_11});
    ring_write(row_address(5, ROW_CONTROL), {55'h0, 1'b1, 3'h0, 5'b0_00_11});
    ring_write(row_address(7, ROW_CONTROL), {55'h0, 1'b1, 3'h0, 5'b0_00_01});
    wait_sweep(8'hb0, 4000);
    ring_read(row_address(5, ROW_BANK_BASE + {2'b00, 2'b00, 8'd20}), value);
    ring_read(row_address(7, ROW_BANK_BASE + {2'b00, 2'b11, 8'd9}), value);
    jump(32'd1000);
    for (int i = 0; i < 8; i++)
      slot_pair(0, key[i], meter_instr, '0, 16'd400);
    for (int i = 0; i < 8; i++)
      slot_pair(0, key[i], meter_instr, '0, 16'd1500);
    slot_pair(1, key_t1, read_instr, '0);
    idle(8);
  endtask

  // ------------------------------------------------------------------------
  // Run: meter_scale
  // ------------------------------------------------------------------------
  localparam int SCALE_LENGTHS = 8;

  logic [15:0] scale_length [SCALE_LENGTHS] = '{16'd0, 16'd1, 16'd64, 16'd200, 16'd1518, 16'd9000, 16'd40000,
                                                 16'd65535};

  // Cost of a frame at a rate field, worked out apart from the model
  function automatic logic [31:0] frame_cost(logic [15:0] length, logic [15:0] rate_field);
    longint units;
    units = longint'(length) * longint'(rate_field[11:0]);
    for (int e = 0; e < rate_field[15:12]; e++)
      units = units * 2;
    return 32'(units / 65536);
  endfunction

  // WRITE of x = y = t + offset, then a METER two cycles later at t; returns the METER's cycle.
  task automatic meter_probe(logic thread, logic [255:0] key, logic [4:0] entry, logic [31:0] offset,
                             logic [15:0] length, output longint at, output logic [31:0] ts);
    ts = time_in(3);
    issue(make_request(thread, key, all_rows(OP_WRITE, entry), {4{ts + offset}}, 16'd64));
    idle(1);
    issue(make_request(thread, key, all_rows(OP_METER, entry), '0, length));
    at = issued_cycle;
    idle(1);
  endtask

  task automatic expect_meter(longint at, logic [31:0] result, logic [1:0] color, string what);
    while (!result_log.exists(at) && !finished)
      @(posedge clk);
    for (int r = 0; r < ROWS; r++)
      if (result_log[at][32*r +: 32] !== result || flag_log[at][2*r +: 2] !== color) begin
        error($sformatf("%s: row %0d result 0x%08h color %0d, expected 0x%08h color %0d", what, r,
                        result_log[at][32*r +: 32], flag_log[at][2*r +: 2], result, color));
        break;
      end
  endtask

  task automatic run_meter_scale();
    logic [255:0] key [2];
    logic [255:0] stream_key [2];
    logic [31:0]  ts, cost, tolerance;
    longint       at;
    longint       sent [2];
    int           green [2];
    int           colors [2][3];
    longint       stream_at [$];
    power_up();
    profile_table[0]  = {16'hffff, rate(15, 4095), 16'hffff, rate(15, 4095)};
    profile_table[1]  = {16'd1,    rate(0, 256),   16'd0,    rate(0, 255)};
    profile_table[2]  = {16'd0,    rate(0, 655),   16'd1,    rate(0, 2048)};
    profile_table[3]  = {16'hffff, rate(4, 4095),  16'd1,    rate(7, 655)};
    profile_table[4]  = {16'd2,    rate(12, 2048), 16'd3,    rate(10, 255)};
    profile_table[5]  = {16'd1,    rate(1, 4095),  16'd1,    rate(15, 256)};
    profile_table[6]  = {16'd0,    rate(0, 0),     16'd0,    rate(15, 0)};
    profile_table[7]  = {16'd4,    rate(0, 1),     16'd4,    rate(3, 3)};
    profile_table[8]  = {16'd1,    rate(0, 655),   16'd1,    rate(0, 1311)};
    profile_table[9]  = {16'd1,    rate(0, 655),   16'd1,    rate(1, 655)};
    configure({ROWS{5'b0_00_11}}, 10);
    for (int t = 0; t < 2; t++) begin
      key[t]        = key_for(same_word(t, 0, 50, 0, 1));
      stream_key[t] = key_for(same_word(t, 1, 90, 0, 1));
    end

    // Cost of every profile and length, from a time just behind the timestamp
    for (int e = 0; e < 8; e++)
      for (int i = 0; i < SCALE_LENGTHS; i++) begin
        meter_probe(e % 2, key[e % 2], 5'(e), 32'hffff_fff0, scale_length[i], at, ts);
        expect_meter(at, ts + frame_cost(scale_length[i], profile_table[e][15:0]), 2'd0,
                     $sformatf("profile %0d length %0d", e, scale_length[i]));
      end
    meter_probe(1'b0, key[0], 5'd0, 32'd0, 16'd65535, at, ts);
    expect_meter(at, ts + 32'd134_182_912, 2'd0, "largest cost");

    // Tolerances at limits 0, 1 and 65535
    for (int e = 0; e < 4; e++) begin
      tolerance = {6'h0, profile_table[e][31:16], 10'h0};
      if (profile_table[e][63:48] < profile_table[e][31:16])
        continue;
      meter_probe(1'b0, key[0], 5'(e), tolerance, 16'd64, at, ts);
      expect_meter(at, ts + tolerance + frame_cost(16'd64, profile_table[e][15:0]), 2'd0,
                   $sformatf("profile %0d at its committed tolerance", e));
      meter_probe(1'b1, key[1], 5'(e), tolerance + 32'd1, 16'd64, at, ts);
      expect_meter(at, ts + tolerance + 32'd1, profile_table[e][63:48] > profile_table[e][31:16] ? 2'd1 : 2'd2,
                   $sformatf("profile %0d beyond its committed tolerance", e));
    end

    // 200-byte frames in every slot of each thread: committed 399.9 Gb/s on thread 0 and 400.2 Gb/s
    // on thread 1, whose cost of 3.998 units rounds down to 3. The burst of the 1,024-unit
    // tolerance takes about 1,000 frames, so only the last 1,200 of each thread are counted.
    idle(8);
    for (int t = 0; t < 2; t++) begin
      green[t] = 0;
      for (int c = 0; c < 3; c++)
        colors[t][c] = 0;
    end
    for (int i = 0; i < 2400; i++)
      for (int t = 0; t < 2; t++) begin
        issue(make_request(t, stream_key[t], all_rows(OP_METER, 5'(8 + t)), '0, 16'd200));
        stream_at.push_back(issued_cycle);
      end
    idle(12);
    foreach (stream_at[i]) begin
      if (i < 2400)
        continue;
      colors[i % 2][flag_log[stream_at[i]][9:8]]++;
    end
    $display("stream colors: thread 0 %0d/%0d/%0d, thread 1 %0d/%0d/%0d", colors[0][0], colors[0][1], colors[0][2],
             colors[1][0], colors[1][1], colors[1][2]);
    if (colors[0][0] < 560 || colors[0][0] > 640)
      error($sformatf("%0d of 1200 frames green at 400 Gb/s offered 800 Gb/s, expected about half", colors[0][0]));
    if (colors[1][0] < 760 || colors[1][0] > 840)
      error($sformatf("%0d of 1200 frames green at a cost rounded from 3.998 to 3, expected about two thirds",
                      colors[1][0]));
    idle(8);
    aged_pass();
    still_sweep();
    upper_bank_ageing();
  endtask

  // ------------------------------------------------------------------------
  // Run: core_reset
  // ------------------------------------------------------------------------
  bit reset_request = 1'b0;
  bit reset_done    = 1'b0;

  task automatic reset_traffic(int length);
    while (!reset_request && !finished) begin
      if (pin_stop)
        full_rate(2, 0);
      else
        pinned_flow_step();
    end
    set_reset(1'b0);
    for (int r = 0; r < ROWS; r++) begin
      row_meter[r][0] = 1'b0;
      row_meter[r][1] = 1'b0;
    end
    for (int i = 1; i < length; i++)
      issue(random_request(i % 2));
    issue_release(random_request(1));
    reset_done = 1'b1;
    full_rate(301, 0);
    idle(10);
  endtask

  task automatic pinned_flow_step();
    logic [63:0] instr;
    for (int r = 0; r < ROWS; r++)
      instr[8*r +: 8] = {$urandom_range(1) ? OP_ADD : OP_READ, 5'd0};
    issue(make_request(0, pinned_key[$urandom_range(15)], instr,
                       operands($urandom_range(99, 1), $urandom_range(99, 1), $urandom_range(99, 1),
                                $urandom_range(99, 1)), 16'd64));
    issue(random_request(1));
  endtask

  // Waits until the ring edge that samples the next frame header is the first one at least
  // three ring cycles after the end of the core reset.
  task automatic wait_reset_seen();
    real reset_ends;
    wait (reset_done && !core_in_reset);
    reset_ends = reset_end[reset_end.size() - 1];
    @(posedge ring_clk);
    while ($realtime + ring_period_ns < reset_ends + 2.0 * ring_period_ns)
      @(posedge ring_clk);
  endtask

  // A long core reset whose end the stop samples less than a core cycle later, and an access
  // accepted two ring cycles after that. The response that follows reports no core reset.
  task automatic reset_end_at_ring_edge();
    logic [3:0] status;
    real        ring_time;
    set_reset(1'b0);
    idle(24);
    @(posedge ring_clk);
    ring_time = $realtime;
    while ($realtime < ring_time + ring_period_ns - 2.0 * period_ns)
      @(posedge clk);
    #(2.0 * core_skew());
    rst_n = 1'b1;
    ring_send(8'd0, RING_READ, top_address(TOP_INDEX_SEL), 64'h0);
    ring_idle(3);
    wait_outcome(status);
    idle(4);
  endtask

  task automatic run_core_reset();
    logic [ROWS-1:0][4:0] control;
    logic [63:0]          value;
    logic [3:0]           status;
    power_up();
    profile_table[0] = {16'h0000, 16'd0, 16'h0100, 16'd0};
    profile_table[1] = {16'd100, 16'd3, 16'd50, 16'd2};
    control = controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                       5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00);
    configure(control, 2);
    make_pinned_keys();
    for (int k = 0; k < 16; k++)
      prefill(pinned_key[k], 1'b0);
    new_hot_keys();
    idle(4);

    // Core reset in mid-sweep, mid-read and mid-traffic, with ring frames around its end
    pin_stop      = 1'b0;
    reset_request = 1'b0;
    reset_done    = 1'b0;
    fork
      reset_traffic(60);
      begin
        ring_idle(2);
        set_controls(control, 1'b1);
        ring_idle(8);
        bank_expect = 1;
        ring_transact(RING_READ, row_address(2, ROW_BANK_BASE + 12'd101), 64'h0, status, value);
        bank_expect = 0;
        ring_idle(5);
        reset_request = 1'b1;
        wait (core_in_reset);
        ring_idle(4);
        ring_transact(RING_READ, top_address(TOP_INDEX_SEL), 64'h0, status, value);
        wait_reset_seen();
        ring_read(top_address(TOP_INDEX_SEL), value);
        ring_read(top_address(TOP_KEY_MASK0 + 12'd3), value);
        ring_read(top_address(TOP_STATUS), value);
        ring_read(row_address(3, ROW_CONTROL), value);
        ring_read(row_address(3, ROW_PROFILE_BASE + 12'd1), value);
        for (int r = 0; r < ROWS; r++)
          ring_read(row_address(r, ROW_STATE), value);
      end
    join

    // A short core reset in full-rate traffic, and a request at its first edge
    full_rate(40, 0);
    set_reset(1'b0);
    issue(random_request(0));
    issue(random_request(1));
    issue_release(random_request(0));
    full_rate(200, 1);
    idle(10);
    reset_end_at_ring_edge();

    // Back to a known state
    configure(control, 2);
    scan_memory(0);
  endtask

  // ------------------------------------------------------------------------
  // Run: ring_reset
  // ------------------------------------------------------------------------
  bit ring_done = 1'b0;

  task automatic send_beat(logic sof, logic [15:0] data, logic reset_value);
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 1'b1;
    ring_in_sof   = sof;
    ring_in_data  = data;
    ring_rst_n    = reset_value;
  endtask

  task automatic run_ring_reset();
    logic [63:0] value;
    logic [3:0]  status;
    power_up();
    standard_profiles();
    configure(controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_00_00,
                       5'b0_11_10, 5'b0_11_01, 5'b0_11_11, 5'b0_11_11), 4);
    new_hot_keys();
    idle(4);

    ring_done = 1'b0;
    fork
      while (!ring_done && !finished)
        full_rate(100, 0);
      begin
        // A ring reset while a frame passes; its last beats are dropped.
        ring_send(8'd3, RING_WRITE, 16'h1234, 64'h0123_4567_89ab_cdef, 3);
        send_beat(1'b0, 16'h5555, 1'b0);
        send_beat(1'b0, 16'h6666, 1'b0);
        send_beat(1'b0, 16'h7777, 1'b1);
        ring_idle(3);

        // A frame whose first beat is sampled at the first edge with ring_rst_n high
        set_ring_reset(1'b0);
        ring_idle(2);
        send_beat(1'b1, {8'd0, RING_READ, 4'h0}, 1'b1);
        ring_send_rest(row_address(1, ROW_PROFILE_BASE + 12'd2), 64'h0);
        ring_idle(3);
        ring_transact(RING_POLL, 16'h0, 64'h0, status, value);
        ring_transact(RING_POLL, 16'h0, 64'h0, status, value);

        // A ring reset while a bank read is in progress
        ring_transact(RING_READ, row_address(1, ROW_BANK_BASE + {2'b00, 2'b10, 8'd7}), 64'h0, status, value);
        set_ring_reset(1'b0);
        set_ring_reset(1'b1);
        ring_read(top_address(TOP_INDEX_SEL), value);

        // A frame cut short by a new start of frame is not taken as an access.
        ring_send(8'd0, RING_WRITE, row_address(2, ROW_PROFILE_BASE + 12'd9), 64'hffff_eeee_dddd_cccc, 3, 1'b1);
        ring_transact(RING_POLL, 16'h0, 64'h0, status, value);
        ring_send(8'd2, RING_WRITE, row_address(2, ROW_PROFILE_BASE + 12'd9), 64'h1, 4);
        ring_read(row_address(2, ROW_PROFILE_BASE + 12'd9), value);
        ring_read(row_address(5, ROW_CONTROL), value);
        ring_read(all_rows_address(ROW_CONTROL), value);
        ring_read(row_address(1, ROW_PROFILE_BASE + 12'd2), value);

        // A second ring reset in mid-traffic, then a write right after it
        set_ring_reset(1'b0);
        ring_idle(3);
        send_beat(1'b1, {8'd0, RING_WRITE, 4'h0}, 1'b1);
        ring_send_rest(row_address(3, ROW_PROFILE_BASE + 12'd3), 64'h0000_0005_0000_0100);
        ring_idle(3);
        ring_read(row_address(3, ROW_PROFILE_BASE + 12'd3), value);
        ring_done = 1'b1;
      end
    join
    idle(10);
    dropped_access();
  endtask

  // A ring reset while a bank read waits for a slot of its bank drops the access, which the core
  // does not complete (Interface Description, section 7.2). The core domain goes on unchanged, so
  // the accesses after it, to a top register and to a row, must be answered (section 7.3).
  task automatic dropped_access();
    logic [15:0] address;
    logic [63:0] value;
    logic [3:0]  status;
    make_pinned_keys();
    address  = row_address(4, ROW_BANK_BASE + {2'b00, 2'b00, 8'd110});
    pin_stop = 1'b0;
    fork
      pinned_flow(0);
      begin
        ring_transact(RING_READ, address, 64'h0, status, value);
        if (!status[STATUS_ACCEPTED])
          error("READ of a bank-0 word not accepted before the ring reset");
        set_ring_reset(1'b0);
        set_ring_reset(1'b1);
        ring_idle(4);
        pin_stop = 1'b1;
      end
    join
    idle(40);
    ring_read(top_address(TOP_INDEX_SEL), value);
    ring_read(row_address(4, ROW_PROFILE_BASE + 12'd2), value);
    ring_read(row_address(4, ROW_BANK_BASE + {2'b00, 2'b00, 8'd110}), value);
  endtask

  task automatic ring_send_rest(logic [15:0] address, logic [63:0] data);
    send_beat(1'b0, address, 1'b1);
    send_beat(1'b0, data[15:0], 1'b1);
    send_beat(1'b0, data[31:16], 1'b1);
    send_beat(1'b0, data[47:32], 1'b1);
    send_beat(1'b0, data[63:48], 1'b1);
  endtask

  // ------------------------------------------------------------------------
  // Run: slots
  // ------------------------------------------------------------------------
  bit sweep_running = 1'b0;

  task automatic run_slots();
    logic [ROWS-1:0][4:0] control;
    logic [255:0]         key [16];
    logic [63:0]          value;
    logic [63:0]          add_all;
    logic [63:0]          write_all;
    int                   length;
    logic                 thread;
    power_up();
    profile_table[0] = {16'h0000, 16'd0, 16'h0100, 16'd0};
    control = controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                       5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00);
    configure(control, 1);
    for (int k = 0; k < 16; k++) begin
      key[k] = key_for(same_word(k % 2, (k / 2) % 2, 30 + k, k % 2, 5));
      prefill(key[k], k % 2);
    end
    add_all   = all_rows(OP_ADD, 5'd0);
    write_all = all_rows(OP_WRITE, 5'd0);
    idle(4);

    // Thread 1 first after a core reset
    rejects_planned = 4;
    set_reset(1'b0);
    idle(5);
    issue_release(make_request(1, key[1], add_all, operands(1, 2, 3, 4), 16'd64));
    issue(make_request(0, key[0], add_all, operands(1, 2, 3, 4), 16'd64));
    idle(4);

    // Same thread in consecutive cycles: the second is rejected and writes nothing.
    issue(make_request(0, key[0], add_all, operands(5, 6, 7, 8), 16'd64));
    issue(make_request(0, key[2], write_all, operands(9, 9, 9, 9), 16'd64));
    idle(4);

    // Same thread three cycles apart
    issue(make_request(0, key[0], add_all, operands(1, 1, 1, 1), 16'd64));
    idle(2);
    issue(make_request(0, key[2], write_all, operands(9, 9, 9, 9), 16'd64));
    idle(4);
    issue(make_request(1, key[1], add_all, operands(1, 1, 1, 1), 16'd64));
    issue(make_request(0, key[0], add_all, operands(1, 1, 1, 1), 16'd64));
    issue(make_request(1, key[3], add_all, operands(1, 1, 1, 1), 16'd64));
    issue(make_request(1, key[5], write_all, operands(9, 9, 9, 9), 16'd64));
    idle(4);

    // Other thread two cycles after: against the alternation
    issue(make_request(0, key[0], add_all, operands(1, 1, 1, 1), 16'd64));
    idle(1);
    issue(make_request(1, key[7], write_all, operands(9, 9, 9, 9), 16'd64));
    idle(4);

    // After three idle cycles a request of either thread is accepted and realigns the slots.
    issue(make_request(0, key[0], add_all, operands(1, 1, 1, 1), 16'd64));
    idle(4);
    issue(make_request(0, key[2], add_all, operands(2, 2, 2, 2), 16'd64));
    issue(make_request(1, key[1], add_all, operands(2, 2, 2, 2), 16'd64));
    idle(3);
    issue(make_request(1, key[3], add_all, operands(3, 3, 3, 3), 16'd64));
    idle(2);
    issue(make_request(0, key[4], add_all, operands(4, 4, 4, 4), 16'd64));
    idle(2);
    issue(make_request(1, key[5], add_all, operands(5, 5, 5, 5), 16'd64));
    idle(4);
    for (int k = 0; k < 16; k++)
      slot_pair(k % 2, key[k], all_rows(OP_READ, 5'd0), '0);
    idle(8);

    // Sticky reject flag, write one to clear; the configuration is restored after the reset.
    ring_read(top_address(TOP_STATUS), value);
    if (value != 64'h1)
      error($sformatf("STATUS reads 0x%0h after rejected requests", value));
    ring_write(top_address(TOP_STATUS), 64'h0);
    ring_read(top_address(TOP_STATUS), value);
    ring_write(top_address(TOP_STATUS), 64'hffff_ffff_ffff_ffff);
    ring_read(top_address(TOP_STATUS), value);
    ring_write(top_address(TOP_INDEX_SEL), {32'h0, INDEX_SEL_SPREAD});
    set_controls(control, 1'b0);
    write_profiles(1);
    phase_pairs(key[0], key[1]);

    // Realignment during a sweep, which is started again while it runs. Every word holds a value
    // first, so that a clear that the sweep skips shows.
    fill_memory(1);
    for (int k = 0; k < 16; k++)
      prefill(key[k], k % 2);
    idle(4);
    control = '0;
    sweep_running = 1'b1;
    fork
      begin
        set_controls(control, 1'b1);
        for (int i = 0; i < 6; i++) begin
          ring_idle(20 + 7 * i);
          set_controls(control, 1'b1);
        end
        wait_sweep(8'hff, 6000);
        sweep_running = 1'b0;
      end
      while (sweep_running && !finished) begin
        // Mostly single requests four cycles apart, each against the alternation
        thread = $urandom_range(3) == 0 ? $urandom_range(1) : !thread;
        length = $urandom_range(3) == 0 ? $urandom_range(6, 2) : 1;
        for (int i = 0; i < length; i++) begin
          issue(make_request(thread ^ i[0], key[$urandom_range(15)],
                             $urandom_range(3) == 0 ? add_all : all_rows(OP_READ, 5'd0),
                             operands($urandom_range(9, 1), 7, 11, 13), 16'd64));
        end
        idle(length == 1 ? 3 : $urandom_range(4, 3));
      end
    join
    idle(4);
    scan_memory(1);
    sweep_after_reset(control);
    scan_memory(1);
  endtask

  // A thread's requests at edges 0 and 3 on one word of its lower bank, nothing between: the
  // second is rejected, returns zeros and sets STATUS bit 0, and the first's update stays.
  task automatic phase_pairs(logic [255:0] key0, logic [255:0] key1);
    logic [255:0] key;
    logic [63:0]  value;
    logic [31:0]  written [4];
    longint       first, second, check;
    ring_write(top_address(TOP_STATUS), 64'h1);
    for (int t = 0; t < 2; t++) begin
      key = t == 0 ? key0 : key1;
      for (int k = 0; k < 4; k++)
        written[k] = 32'(1000 * (t + 1) + 10 * k);
      idle(4);
      issue(make_request(t, key, all_rows(OP_WRITE, 5'd0), operands(written[0], written[1], written[2], written[3]), 16'd64));
      idle(4);
      issue(make_request(t, key, all_rows(OP_ADD, 5'd0), operands(7, 7, 7, 7), 16'd64));
      first = issued_cycle;
      idle(2);
      issue(make_request(t, key, all_rows(OP_WRITE, 5'd0), operands(32'hdead, 32'hdead, 32'hdead, 32'hdead), 16'd64));
      second = issued_cycle;
      rejects_planned++;
      idle(4);
      issue(make_request(t, key, all_rows(OP_READ, 5'd0), '0, 16'd64));
      check = issued_cycle;
      idle(10);
      if (result_log[second] !== '0 || flag_log[second] !== '0)
        error($sformatf("thread %0d request at edge 3 returned 0x%0h flags 0x%0h", t, result_log[second],
                        flag_log[second]));
      for (int r = 0; r < ROWS; r++) begin
        if (result_log[first][32*r +: 32] !== written[r % 4] + 32'd7)
          error($sformatf("thread %0d row %0d: ADD at edge 0 returned 0x%08h", t, r, result_log[first][32*r +: 32]));
        if (result_log[check][32*r +: 32] !== written[r % 4] + 32'd7)
          error($sformatf("thread %0d row %0d: word reads 0x%08h after a rejected request at edge 3", t, r,
                          result_log[check][32*r +: 32]));
      end
    end
    ring_read(top_address(TOP_STATUS), value);
    if (value !== 64'h1)
      error($sformatf("STATUS reads 0x%0h after requests at edges 0 and 3", value));
  endtask

  // A sweep started by the first ring access after a core reset, and the first packet then in
  // either phase, so that one of the two meets the slice against its own alternation.
  task automatic sweep_after_reset(logic [ROWS-1:0][4:0] control);
    logic [255:0] key [8];
    logic [63:0]  value;
    for (int phase = 0; phase < 2; phase++) begin
      set_reset(1'b0);
      idle(6);
      set_reset(1'b1);
      set_controls(control, 1'b1);
      ring_write(top_address(TOP_INDEX_SEL), {32'h0, INDEX_SEL_SPREAD});
      solver_setup();
      for (int k = 0; k < 8; k++)
        key[k] = key_for(same_word(k % 2, (k / 2) % 2, 3 + 40 * k, k % 2, 3));
      idle(2 + phase);
      for (int i = 0; i < 24; i++) begin
        issue(make_request(0, key[(2 * i + 2 * phase) % 8], i < 4 ? all_rows(OP_WRITE, 5'd0) : all_rows(OP_ADD, 5'd0),
                           operands(i, 2 * i, 3 * i, 4 * i), 16'd64));
        issue(make_request(1, key[(2 * i + 2 * phase + 1) % 8], i < 4 ? all_rows(OP_WRITE, 5'd0) : all_rows(OP_ADD, 5'd0),
                           operands(i, 2 * i, 3 * i, 4 * i), 16'd64));
        idle(i % 3 == 2 ? 4 : 2 * (i % 2));
      end
      wait_sweep(8'hff, 6000);
      for (int k = 0; k < 8; k++)
        slot_pair(k % 2, key[k], all_rows(OP_READ, 5'd0), '0);
      for (int r = 0; r < ROWS; r += 3)
        ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'b01, 8'(3 + 40 * 2 + 3 * r)}), value);
    end
    write_profiles(1);
    idle(4);
  endtask

  // ------------------------------------------------------------------------
  // Run: config
  // ------------------------------------------------------------------------
  int config_phase = 0;

  function automatic request_t config_request(int thread);
    logic [63:0] instr;
    logic [31:0] base;
    for (int r = 0; r < ROWS; r++)
      instr[8*r +: 8] = {OP_READ, 5'($urandom_range(3))};
    if (config_phase == 1)
      instr[39:32] = {OP_ADD, 5'd0};
    base = $urandom_range(1000, 1);
    return make_request(thread, random_key(), instr, operands(base, base + 32'd1000, base + 32'd5000, 32'd9), 16'd64);
  endfunction

  task automatic run_config();
    logic [63:0] value;
    power_up();
    profile_table[0] = {16'h0000, 16'd0, 16'h0100, 16'd0};
    profile_table[1] = {16'h0000, 16'd0, 16'h8000, 16'd0};
    profile_table[2] = {16'h0001, 16'd0, 16'h0000, 16'd0};
    profile_table[3] = {16'h00ff, 16'd0, 16'h0000, 16'd0};
    configure(controls(5'b0_00_00, 5'b0_00_00, 5'b0_00_00, 5'b0_00_00,
                       5'b0_00_00, 5'b0_01_00, 5'b0_10_01, 5'b0_11_01), 4);

    // Words filled with random values
    for (int i = 0; i < 800; i++)
      issue(make_request(i % 2, random_key(), all_rows(OP_WRITE, 5'd0), {$urandom, $urandom, $urandom, $urandom}, 16'd64));
    idle(4);

    ring_done    = 1'b0;
    config_phase = 0;
    fork
      while (!ring_done && !finished) begin
        for (int i = 0; i < 50; i++)
          issue(config_request(i % 2));
      end
      begin
        ring_idle(10);
        ring_write(all_rows_address(ROW_PROFILE_BASE + 12'd1), {16'h0000, 16'd0, 16'h0010, 16'd0});
        ring_idle(10);
        ring_write(row_address(2, ROW_PROFILE_BASE + 12'd3), {16'h0000, 16'd0, 16'h0001, 16'd0});
        ring_idle(10);
        ring_write(top_address(TOP_INDEX_SEL), {32'h0, 32'h1357_9bdf});
        ring_idle(10);
        ring_write(top_address(TOP_KEY_MASK0 + 12'd2), 64'h0000_ffff_ffff_0000);
        ring_idle(10);
        ring_write(top_address(TOP_KEY_MASK0), 64'hffff_ffff_0000_0000);
        ring_idle(10);
        ring_write(top_address(TOP_INDEX_SEL), {32'h0, 32'h0246_8ace});
        ring_idle(30);
        config_phase = 1;
        ring_idle(10);
        ring_write(row_address(4, ROW_CONTROL), {55'h0, 1'b0, 3'h0, 5'b0_10_00});
        ring_idle(10);
        ring_write(row_address(4, ROW_CONTROL), {55'h0, 1'b0, 3'h0, 5'b0_01_00});
        ring_idle(10);
        config_phase = 0;
        ring_idle(10);
        ring_write(row_address(5, ROW_CONTROL), {55'h0, 1'b0, 3'h0, 5'b0_01_10});
        ring_idle(10);
        ring_write(all_rows_address(ROW_PROFILE_BASE + 12'd0), {16'h0000, 16'd0, 16'h0000, 16'd0});
        ring_idle(20);
        ring_done = 1'b1;
      end
    join
    idle(10);
    ring_read(top_address(TOP_INDEX_SEL), value);
    ring_read(top_address(TOP_KEY_MASK0 + 12'd2), value);
    ring_read(row_address(4, ROW_CONTROL), value);
    ring_read(row_address(5, ROW_CONTROL), value);
  endtask

  // ------------------------------------------------------------------------
  // Run: maintenance
  // ------------------------------------------------------------------------
  // A bank read held back by traffic for about 44 cycles must still complete.
  task automatic late_bank_read(int row);
    logic [63:0] value;
    logic [15:0] address;
    address  = row_address(row, ROW_BANK_BASE + 12'(7 + row));
    pin_stop = 1'b0;
    fork
      pinned_flow(0);
      ring_read(address, value);
      begin
        wait (acc_state == PENDING && acc_addr == address);
        #(44.0 * period_ns);
        pin_stop = 1'b1;
      end
    join
    idle(4);
  endtask

  // Requests against the alternation, every 20 cycles unless told, with no bank access. An odd
  // period keeps one thread, whose slots then never issue an operation that lands.
  task automatic realign_traffic(int cycles, int period = 20, logic first = 1'b0);
    logic thread;
    thread = first;
    for (int i = 0; i < cycles / period && !finished; i++) begin
      issue(make_request(thread, random_key(), 64'h0, {4{$urandom}}, 16'd64));
      thread = thread ^ !period[0];
      idle(period - 1);
    end
  endtask

  // One ageing pass against realigning requests, with ageing stopped before the words are
  // read. A step that a realignment cancels must be issued again within the pass. Late in the
  // pass each thread in turn is held back, so that the four banks' passes stand at different
  // words, and then realignments at spacings of 5 to 11 cycles cancel steps of every bank in
  // every stage.
  task automatic aged_pass();
    longint start;
    logic   thread;
    int     spacing;
    set_controls({ROWS{5'b0_00_11}}, 1'b0);
    jump(32'h3000_0000);
    issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
    idle(4);
    start = cycle;
    set_controls({ROWS{5'b1_00_11}}, 1'b0);
    while (cycle < start + 800 && !finished)
      idle(1);
    realign_traffic(50, 5, 1'b1);
    realign_traffic(50, 5, 1'b0);
    idle(4);
    thread = 1'b0;
    for (int i = 0; i < 21 && !finished; i++) begin
      issue(make_request(thread, random_key(), 64'h0, {4{$urandom}}, 16'd64));
      spacing = 5 + i % 7;
      idle(spacing - 1);
      thread = thread ^ !spacing[0];
    end
    while (cycle < start + 1500 && !finished)
      idle(1);
    set_controls({ROWS{5'b0_00_11}}, 1'b0);
    for (int r = 0; r < ROWS; r++)
      model.age_settle(r);
    scan_memory(0);
  endtask

  // A meter sweep while the timestamp stands still, as it does for a coarse time unit. Every
  // clear then writes exactly that time.
  task automatic still_sweep();
    logic [63:0]  value;
    logic [255:0] key;
    ts_step = 32'd0;
    jump((32'h00ff_ffff - clock_ts) & 32'h00ff_ffff);
    set_controls({ROWS{5'b0_00_11}}, 1'b1);
    wait_sweep(8'hff, 4000);
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 2; b++) begin
        key = key_for(same_word(t, b, 33 + 70 * b, 0, 5));
        slot_pair(t, key, all_rows(OP_READ, 5'd0), '0);
      end
    for (int r = 0; r < ROWS; r++)
      ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'(r), 8'(200 + r)}), value);
    idle(8);
    ts_step = 32'd1;
  endtask

  // Ageing of thread 1's meter banks while thread 0 holds counters and so takes no ageing steps.
  // The upper bank of thread 1 must be aged in turn with the lower one.
  task automatic upper_bank_ageing();
    longint start;
    set_controls({ROWS{5'b0_00_10}}, 1'b0);
    jump(32'h3000_0000);
    issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
    idle(4);
    start = cycle;
    set_controls({ROWS{5'b1_00_10}}, 1'b0);
    while (cycle < start + 1450 && !finished)
      idle(1);
    set_controls({ROWS{5'b0_00_10}}, 1'b0);
    for (int r = 0; r < ROWS; r++)
      model.age_settle(r);
    scan_memory(0);
  endtask

  task automatic run_maintenance();
    logic [ROWS-1:0][4:0] control;
    logic [255:0]         key_m, key_c;
    logic [63:0]          value;
    power_up();
    profile_table[0] = {16'h0000, 16'd0,           16'h0100, 16'd0};
    profile_table[1] = {16'd1,    rate(6, 3200),   16'd1,    rate(0, 1)};
    profile_table[2] = {16'd1,    rate(0, 1),      16'd1,    rate(6, 3200)};
    profile_table[3] = {16'h0001, 16'd0,           16'h0000, 16'd0};
    profile_table[4] = {16'd800,  rate(15, 4095),  16'd2,    rate(12, 100)};
    profile_table[5] = {16'd3,    rate(0, 2),      16'd2,    rate(0, 5)};
    control = '0;
    configure(control, 6);
    make_pinned_keys();

    // Bank reads that wait for a free slot in every row
    for (int r = 0; r < ROWS; r++)
      late_bank_read(r);

    // Meter sweep of every row, each clear taking the timestamp of its own slot. Rejected
    // requests and idle cycles between them do not hold it back.
    control = {ROWS{5'b0_00_11}};
    jump(32'h1234_5679);
    issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
    idle(4);
    set_controls(control, 1'b1);
    sweep_running = 1'b1;
    fork
      begin
        wait_sweep(8'hff, 4000);
        sweep_running = 1'b0;
      end
      while (sweep_running && !finished) begin
        issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
        issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
        rejects_planned++;
        idle(40);
      end
    join
    solver_setup();
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < BANKS; b++)
        ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 2'(b), 8'(17 * r + 61 * b)}), value);

    // Meter colors in every row, with the peak and the committed rate each running ahead
    key_m = key_for(same_word(0, 0, 150, 0, 7));
    key_c = key_for(same_word(1, 1, 150, 0, 7));
    idle(3);
    for (int i = 0; i < 24; i++) begin
      jump(32'd300);
      issue(make_request(0, key_m, all_rows(OP_METER, 5'(1 + i % 5)), '0, 16'(64 + 50 * i)));
      issue(make_request(1, key_c, all_rows(OP_METER, 5'(i % 6)), '0, 16'(1500 - 50 * i)));
    end
    idle(8);
    key_m = key_for(same_word(0, 1, 210, 0, 1));
    key_c = key_for(same_word(1, 1, 210, 0, 1));
    idle(3);
    meter_edges(key_m, key_c);
    idle(8);

    // Ageing of both meter banks of both threads in every row, against realigning requests
    jump(32'h3000_0000);
    issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
    idle(4);
    control = {ROWS{5'b1_00_11}};
    set_controls(control, 1'b0);
    realign_traffic(2200);
    for (int r = 0; r < ROWS; r++)
      model.age_settle(r);

    // Upper banks before the scan, because a packet on a lower bank hands its slot's ageing step
    // to the upper one.
    for (int r = 0; r < ROWS; r++)
      for (int t = 0; t < 2; t++)
        ring_read(row_address(r, ROW_BANK_BASE + {2'b00, 1'(t), 1'b1, 8'(5 + 9 * r)}), value);
    scan_memory(0);

    // Ageing leaves counter banks alone
    control = controls(5'b1_00_01, 5'b1_00_10, 5'b1_00_01, 5'b1_00_10,
                       5'b1_00_01, 5'b1_00_01, 5'b1_00_10, 5'b1_00_10);
    set_controls(control, 1'b0);
    solver_setup();
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 2; b++) begin
        key_c = key_for(same_word(t, b, 90, 0, 11));
        slot_pair(t, key_c, all_rows(OP_WRITE, 5'd0), {4{32'd5}});
      end
    idle(4);
    jump(32'h3000_0000);
    issue(make_request(0, random_key(), 64'h0, '0, 16'd64));
    idle(4);
    realign_traffic(2200);
    for (int r = 0; r < ROWS; r++)
      model.age_settle(r);
    scan_memory(0);

    // Every profile entry of every row written apart and read back
    for (int r = 0; r < ROWS; r++)
      for (int e = 0; e < PROFILES; e++)
        ring_write(row_address(r, ROW_PROFILE_BASE + 12'(e)), {16'(r), 16'(e), 16'(r * 16 + e), 16'(~e)});
    for (int r = 0; r < ROWS; r++)
      for (int e = 0; e < PROFILES; e++)
        ring_read(row_address(r, ROW_PROFILE_BASE + 12'(e)), value);
  endtask

  // ------------------------------------------------------------------------
  // Run: reset_in_flight
  // ------------------------------------------------------------------------
  function automatic logic [31:0] row_result(longint at, int row);
    if (!result_log.exists(at))
      return 'x;
    return result_log[at][32*row +: 32];
  endfunction

  // An ADD of 1 at edge 0, a core reset of the given length from the given edge, and an ADD of
  // 100 on the same word by the same thread at the first edge with rst_n high. The first update
  // lands only when the reset starts at edge 5 or later.
  task automatic in_flight_case(logic thread, int distance, int length);
    logic [255:0]         key;
    logic [ROWS-1:0][9:0] index;
    logic [31:0]          start [2];
    logic [31:0]          expect_value;
    logic [63:0]          value;
    longint               first, second;
    longint               read_at [2];
    string                where;
    int                   row;
    key   = random_key();
    where = $sformatf("thread %0d, core reset from edge %0d for %0d edges", thread, distance, length);
    for (int t = 0; t < 2; t++)
      start[t] = $urandom_range(32'h7fff_ffff, 32'h100);

    // Known word of each thread
    idle(4);
    issue(make_request(1'b0, key, all_rows(OP_WRITE, 5'd0), {4{start[0]}}, 16'd64));
    issue(make_request(1'b1, key, all_rows(OP_WRITE, 5'd0), {4{start[1]}}, 16'd64));
    idle(4);

    // Request, reset in flight, request at the release
    issue(make_request(thread, key, all_rows(OP_ADD, 5'd0), {4{32'd1}}, 16'd64));
    first = issued_cycle;
    idle(distance - 1);
    set_reset(1'b0);
    idle(length - 1);
    issue_release(make_request(thread, key, all_rows(OP_ADD, 5'd0), {4{32'd100}}, 16'd64));
    second = issued_cycle;

    // Both words read back
    idle(4);
    for (int t = 0; t < 2; t++) begin
      issue(make_request(t, key, all_rows(OP_READ, 5'd0), '0, 16'd64));
      read_at[t] = issued_cycle;
    end
    idle(10);

    expect_value = start[thread] + (distance >= 5 ? 32'd1 : 32'd0) + 32'd100;
    if (distance < 7 && result_log.exists(first))
      error($sformatf("%s: the request of cycle %0d returned a result", where, first));
    for (int r = 0; r < ROWS; r++) begin
      if (row_result(second, r) !== expect_value) begin
        error($sformatf("%s: row %0d ADD at the release returned 0x%08h, expected 0x%08h", where, r,
                        row_result(second, r), expect_value));
        break;
      end
      if (row_result(read_at[thread], r) !== expect_value) begin
        error($sformatf("%s: row %0d word of thread %0d reads 0x%08h, expected 0x%08h", where, r, thread,
                        row_result(read_at[thread], r), expect_value));
        break;
      end
      if (row_result(read_at[!thread], r) !== start[!thread]) begin
        error($sformatf("%s: row %0d word of thread %0d reads 0x%08h, expected 0x%08h", where, r, !thread,
                        row_result(read_at[!thread], r), start[!thread]));
        break;
      end
    end

    // One row's word through the ring
    row   = (distance + 3 * length) % ROWS;
    index = row_indices(model.latest().key_mask, model.latest().index_sel, key);
    ring_read(row_address(row, ROW_BANK_BASE + {2'b00, thread, index[row][9], index[row][8:1]}), value);
    if (value[32*index[row][0] +: 32] !== expect_value)
      error($sformatf("%s: row %0d ring read of the word gives 0x%016h, expected 0x%08h in half %0d", where, row,
                      value, expect_value, index[row][0]));
  endtask

  // Requests in every cycle into a core reset and out of it
  task automatic reset_under_traffic(int length, logic first_thread);
    logic thread;
    thread = first_thread;
    for (int i = 0; i < 40; i++) begin
      issue(random_request(thread));
      thread = !thread;
    end
    for (int i = 0; i < length; i++) begin
      issue_at_reset(random_request(thread), 1'b0);
      thread = !thread;
    end
    thread = $urandom_range(1);
    issue_release(random_request(thread));
    full_rate(40, !thread);
    idle(10);
  endtask

  // A sweep started 20 to 80 cycles before a short core reset, then requests of the two threads
  // in turn from the first or the second edge with rst_n high. The reset ends the sweep, and a
  // clear issued before it must not meet the bank port of a request after it. Eight rounds take
  // each first thread with each parity of the delay twice. Every word holds a value first, so
  // that a clear that lands on the wrong word shows in the scan.
  task automatic sweep_across_reset(int length, int delay, int half);
    logic [63:0] value;
    logic        thread;
    ring_write(top_address(TOP_INDEX_SEL), {32'h0, INDEX_SEL_SPREAD});
    solver_setup();
    fill_memory(half);

    for (int i = 0; i < 8 && !finished; i++) begin
      thread = i[0];
      ring_write(all_rows_address(ROW_CONTROL), 64'h100);
      idle(2 * $urandom_range(39, 10) + i[1]);
      set_reset(1'b0);
      idle(length - 1);
      if (delay == 0) begin
        issue_release(random_request(thread));
        full_rate(29, !thread);
      end else begin
        set_reset(1'b1);
        full_rate(30, thread);
      end
      idle(10);
      ring_read(row_address(i % ROWS, ROW_STATE), value);
    end

    ring_write(top_address(TOP_INDEX_SEL), {32'h0, INDEX_SEL_SPREAD});
    solver_setup();
    scan_memory(half);
  endtask

  task automatic run_reset_in_flight();
    power_up();
    set_controls('0, 1'b1);
    wait_sweep(8'hff, 4000);
    new_hot_keys();

    // Lost update: every reset distance and length, both threads
    for (int t = 0; t < 2; t++)
      for (int length = 1; length <= 2; length++)
        for (int distance = 1; distance <= 7; distance++)
          in_flight_case(t, distance, length);

    // Results while in reset
    reset_under_traffic(16, 1'b0);
    reset_under_traffic(1, 1'b1);
    reset_under_traffic(2, 1'b0);
    reset_under_traffic(16, 1'b1);
    reset_under_traffic(3, 1'b1);

    // Sweep across a reset
    sweep_across_reset(1, 0, 1);
    sweep_across_reset(2, 0, 0);
    sweep_across_reset(1, 1, 1);
    sweep_across_reset(2, 1, 0);
  endtask

  // ------------------------------------------------------------------------
  // Run: realign_maintenance
  // ------------------------------------------------------------------------
  // A sweep pass with no traffic reads done in every row 2,025 cycles after the ring answer of
  // the CONTROL write, of which about 950 go to reading STATE of eight rows in turn. Realigning
  // traffic may take at most twice that.
  localparam int PASS_IDLE  = 2025;
  localparam int PASS_BOUND = 2 * PASS_IDLE;

  bit realign_stop = 1'b0;

  // READs of random keys, the threads in turn. With an even period every request comes after
  // three idle cycles against the slot owner, and realigns the slots.
  task automatic realign_reads(int period);
    logic thread;
    thread = 1'b0;
    while (!realign_stop && !finished) begin
      issue(make_request(thread, random_key(), all_rows(OP_READ, 5'd0), {4{$urandom}}, 16'd64));
      thread = !thread;
      idle(period - 1);
    end
  endtask

  // STATE of row 0 until it reads done, then of each other row in turn. Gives the cycles from
  // start to the last read of row 0 that shows it busy, to the first that shows it done, and to
  // the one that shows the last row done.
  task automatic sweep_done_times(int period, longint start, output longint busy, output longint first_done,
                                  output longint last_done);
    logic [63:0] value;
    busy       = -1;
    first_done = -1;
    last_done  = -1;
    for (int r = 0; r < ROWS && !finished; r++) begin
      value = '0;
      while (cycle - start <= PASS_BOUND && !finished) begin
        ring_read(row_address(r, ROW_STATE), value);
        if (value[1])
          break;
        if (r == 0)
          busy = cycle - start;
      end
      if (!value[1]) begin
        error($sformatf("request every %0d cycles: sweep of row %0d not done after %0d cycles", period, r,
                        PASS_BOUND));
        return;
      end
      if (r == 0)
        first_done = cycle - start;
      last_done = cycle - start;
    end
  endtask

  // One sweep pass with a request every period cycles, none for a period of 0, and bank reads
  // of words that hold a value before it.
  task automatic realign_pass(int period);
    logic [255:0] key;
    logic [15:0]  address [6];
    logic [63:0]  value;
    longint       start;
    longint       busy;
    longint       first_done;
    longint       last_done;
    for (int k = 0; k < 6; k++) begin
      key        = key_for(same_word(k % 2, (k / 2) % 2, 20 + 37 * k, k % 2, 3));
      address[k] = row_address(k, ROW_BANK_BASE + {2'b00, 1'(k % 2), 1'((k / 2) % 2), 8'(20 + 40 * k)});
      slot_pair(k % 2, key, all_rows(OP_WRITE, 5'd0), {4{32'(1000 * period + k + 1)}});
    end
    idle(4);

    realign_stop = 1'b0;
    fork
      if (period > 0)
        realign_reads(period);
      begin
        ring_write(all_rows_address(ROW_CONTROL), 64'h100);
        start = cycle;
        for (int k = 0; k < 6; k++)
          ring_read(address[k], value);
        sweep_done_times(period, start, busy, first_done, last_done);
        $display("sweep pass, request every %0d cycles: row 0 busy at %0d and done at %0d cycles, every row done at %0d",
                 period, busy, first_done, last_done);
        realign_stop = 1'b1;
      end
    join
    idle(8);
  endtask

  // Issues a request to be sampled at the given edge. Call it just after a rising edge.
  task automatic issue_at(longint at, request_t r);
    if (at < cycle + 2)
      error($sformatf("bench: request for edge %0d issued at edge %0d", at, cycle));
    idle(int'(at - cycle - 2));
    issue(r);
  endtask

  // Thread of the slot at the given edge if no request is accepted before it
  function automatic logic slot_at(longint at);
    return model.owner ^ logic'((at - cycle) % 2);
  endfunction

  // Without traffic a row's pass ends 1,028 cycles after the row answers its CONTROL write. The
  // rows are started one after another, so that each row's STATE can be read as soon as that
  // time has passed since its own write returned.
  localparam int PASS_CYCLES = 1028;

  task automatic idle_pass_time();
    logic [63:0] value;
    longint      written [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      ring_write(row_address(r, ROW_CONTROL), {55'h0, 1'b1, 3'h0, model.latest().control[r]});
      written[r] = cycle;
    end
    for (int r = 0; r < ROWS && !finished; r++) begin
      while (cycle < written[r] + PASS_CYCLES && !finished)
        idle(1);
      ring_read(row_address(r, ROW_STATE), value);
      if (value[1:0] != 2'b10)
        error($sformatf("sweep of row %0d not done %0d cycles after its CONTROL write, with no traffic", r,
                        cycle - written[r]));
    end
  endtask

  // A bank read of thread 0 during a sweep, met by a READ of thread 0 on the same bank that
  // realigns the slots the given number of cycles after the access starts at the stop, or one
  // cycle later where that slot is thread 0's. The read reaches the row about 15 cycles after
  // the start, so offsets of 12 to 19 cycles find it in stage 3, behind a clear of its bank in
  // stage 5, at one or two of them. The cancelled read must be issued again and answered.
  task automatic cancelled_read(int offset);
    logic [255:0] key;
    logic [15:0]  address;
    logic [63:0]  value;
    longint       at;
    key     = key_for(same_word(0, 0, 30, 0, 0));
    address = row_address(0, ROW_BANK_BASE + 12'(40 + offset));
    ring_write(all_rows_address(ROW_CONTROL), 64'h100);
    fork
      ring_read(address, value);
      begin
        wait (acc_state == PENDING && acc_addr == address);
        @(posedge clk);
        at = cycle + offset;
        if (slot_at(at) == 1'b0)
          at++;
        issue_at(at, make_request(0, key, all_rows(OP_READ, 5'd0), '0, 16'd64));
      end
    join
    idle(4);
  endtask

  // Clears of a pass against realigning packets on their bank, while the other thread's slots
  // are idle. Thread 1 holds bank 2 in every one of its slots until the other banks are clear,
  // so that bank 2 is then cleared from word 0 in every slot of thread 1. A packet right after
  // the clear of word 128 cancels it and the one before. Later a packet on bank 2 in the slot of
  // word 255 moves that clear two cycles on, so that it is the last one and the only one in
  // flight, and a packet three cycles after it cancels it from stage 5. The pass must clear the
  // word again before it reads done.
  task automatic last_clear_cancelled();
    logic [255:0] key_hold, key_last;
    longint       start, last;
    key_hold = key_for(same_word(1, 0, 40, 0, 3));
    key_last = key_for(same_word(1, 0, 255, 0, 0));
    slot_pair(1, key_last, all_rows(OP_WRITE, 5'd0), {4{32'h0000_5a5a}});
    idle(4);

    pin_stop = 1'b0;
    fork
      while (!pin_stop && !finished) begin
        issue(make_request(1, key_hold, all_rows(OP_READ, 5'd0), '0, 16'd64));
        idle(1);
      end
      begin
        ring_write(all_rows_address(ROW_CONTROL), 64'h100);
        start = cycle;
        while (cycle < start + 1100 && !finished)
          idle(1);
        pin_stop = 1'b1;
      end
    join
    last = issued_cycle;

    // Word j is cleared at edge last + 2j + 2, and after the first cancellation at last + 2j + 7
    issue_at(last + 259, make_request(1, key_hold, all_rows(OP_READ, 5'd0), '0, 16'd64));
    issue_at(last + 517, make_request(1, key_hold, all_rows(OP_READ, 5'd0), '0, 16'd64));
    issue_at(last + 522, make_request(1, key_hold, all_rows(OP_READ, 5'd0), '0, 16'd64));
    wait_sweep(8'hff, 3000);
    slot_pair(1, key_last, all_rows(OP_READ, 5'd0), '0);
    idle(8);
  endtask

  // First ageing steps of thread 1 since the reset, after the cancelled clears above, with every
  // word of its banks cleared and then left far behind the timestamp. The pass of a bank takes
  // its words in order from word 0, one every four cycles without traffic, and a cancelled clear
  // does not move it. About 250 to 400 cycles of ageing must have stepped word 16 of bank 2 and
  // not yet word 200.
  task automatic first_age_steps();
    logic [255:0] key_early, key_late;
    longint       start, early, late;
    set_controls({ROWS{5'b0_00_10}}, 1'b0);
    key_early = key_for(same_word(1, 0, 16, 0, 0));
    key_late  = key_for(same_word(1, 0, 200, 0, 0));
    jump(32'h3000_0000);
    idle(4);
    set_controls({ROWS{5'b1_00_10}}, 1'b0);
    start = cycle;
    while (cycle < start + 200 && !finished)
      idle(1);
    set_controls({ROWS{5'b0_00_10}}, 1'b0);

    slot_pair(1, key_early, all_rows(OP_READ, 5'd0), '0);
    early = issued_cycle;
    slot_pair(1, key_late, all_rows(OP_READ, 5'd0), '0);
    late = issued_cycle;
    idle(10);
    for (int r = 0; r < ROWS; r++) begin
      if (row_result(early, r) === 32'h0)
        error($sformatf("row %0d: word 16 of bank 2 not aged by the first steps of its pass", r));
      if (row_result(late, r) !== 32'h0)
        error($sformatf("row %0d: word 200 of bank 2 aged by the first steps of its pass", r));
    end
    set_controls('0, 1'b0);
  endtask

  task automatic run_realign_maintenance();
    power_up();
    profile_table[0] = {16'h0000, 16'd0, 16'h0100, 16'd0};
    configure(controls(5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00,
                       5'b0_00_00, 5'b0_01_00, 5'b0_10_00, 5'b0_11_00), 1);
    realign_pass(4);
    realign_pass(6);
    realign_pass(8);
    realign_pass(0);

    // Pass time without traffic
    idle_pass_time();

    // Cancellations in chosen stages
    for (int offset = 12; offset < 20; offset++)
      cancelled_read(offset);
    last_clear_cancelled();
    first_age_steps();
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------
  initial begin
    model  = new();
    solver = new();
    for (int i = 0; i < 4; i++)
      acc_seen[i] = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      row_meter[r][0] = 1'b0;
      row_meter[r][1] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload":   cycle_limit = 20000;
      "maintenance": cycle_limit = 80000;
      "meter_time":  cycle_limit = 60000;
      default:      cycle_limit = 40000;
    endcase
    start_clocks();
    case (test_name)
      "workload":   run_workload();
      "ops":        run_ops();
      "pinned":     run_pinned();
      "meter_time": run_meter_time();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "slots":      run_slots();
      "config":     run_config();
      "maintenance": run_maintenance();
      "meter_scale": run_meter_scale();
      "reset_in_flight":     run_reset_in_flight();
      "realign_maintenance": run_realign_maintenance();
      default:      error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
