// ===========================================================================
// salu_model.sv : reference model of the stateful ALU stage
// ===========================================================================

package salu_model_pkg;

  import salu_pkg::*;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int PROFILES     = 16;
  localparam int HYPOTHESES   = 16;
  localparam int ROW_WORDS    = BANKS * WORDS;
  localparam int ALL_WORDS    = ROWS * ROW_WORDS;
  localparam int COMBINATIONS = 4096;
  localparam int CONFIGS      = 9;
  localparam int NEVER        = 32'h7fffffff;
  localparam longint FOREVER  = 64'h7fffffffffffffff;

  localparam logic [31:0]  AGE_DISTANCE     = 32'h2000_0000;
  localparam logic [31:0]  INDEX_SEL_RESET  = 32'h3210_3210;
  localparam longint       RING             = 64'h1_0000_0000;
  localparam longint       AHEAD_LIMIT      = 64'h1000_0000;
  localparam longint       AGE_FROM         = 64'h1000_0000;
  localparam longint       AGE_UNTIL        = 64'hdfff_ffff;

  // Cycles that one ageing pass over a thread's two banks may take with no traffic on them
  localparam int           PASS_SPAN        = 1400;

  // ------------------------------------------------------------------------
  // Access classes of a ring address
  // ------------------------------------------------------------------------
  localparam int ACCESS_REGISTER = 0;
  localparam int ACCESS_FAIL     = 1;
  localparam int ACCESS_BANK     = 2;
  localparam int ACCESS_STATE    = 3;
  localparam int ACCESS_FREE     = 4;

  // ------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [255:0]                        key_mask;
    logic [31:0]                         index_sel;
    logic [ROWS-1:0][PROFILES-1:0][63:0] profile;
    logic [ROWS-1:0][4:0]                control;
  } config_t;

  typedef struct packed {
    logic          valid;
    logic          thread;
    logic [255:0]  key;
    logic [127:0]  operand;
    logic [31:0]   timestamp;
    logic [15:0]   length;
    logic [63:0]   instr;
  } request_t;

  typedef struct packed {
    request_t      request;
    logic          accepted;
    longint        cycle;
    int            log_before;
    int            log_after;
  } packet_t;

  // A set of bank words: x in [x, x + width_x] and y in [y, y + width_y] on the 32-bit ring,
  // packed as {width_y, width_x, y, x}. Counter words and most meter words are exact.
  typedef logic [127:0] word_set_t;

  typedef struct packed {
    logic          active;
    logic [2:0]    opcode;
    logic          meter;
    logic [1:0]    bank;
    logic [7:0]    word;
    logic          half;
    logic [31:0]   operand;
    logic [63:0]   profile;
  } row_op_t;

  // ------------------------------------------------------------------------
  // Hash
  // ------------------------------------------------------------------------
  function automatic logic [31:0] polynomial(int k);
    case (k)
      0:       return 32'h04C1_1DB7;
      1:       return 32'h1EDC_6F41;
      2:       return 32'h741B_8CD7;
      default: return 32'h8141_41AB;
    endcase
  endfunction

  function automatic logic [31:0] crc32(int k, logic [255:0] masked);
    /* verilator no_inline_task */
    logic [31:0] c;
    logic        f;
    c = '0;
    for (int i = 255; i >= 0; i--) begin
      f = c[31] ^ masked[i];
      c = {c[30:0], 1'b0} ^ (f ? polynomial(k) : 32'h0);
    end
    return c;
  endfunction

  function automatic logic [9:0] select_field(logic [31:0] c, logic [1:0] field);
    case (field)
      2'd0:    return c[9:0];
      2'd1:    return c[19:10];
      2'd2:    return c[29:20];
      default: return c[31:22];
    endcase
  endfunction

  function automatic logic [ROWS-1:0][9:0] row_indices(logic [255:0] key_mask, logic [31:0] index_sel,
                                                       logic [255:0] key);
    /* verilator no_inline_task */
    logic [3:0][31:0]        c;
    logic [ROWS-1:0][9:0]    index;
    logic [3:0]              sel;
    for (int k = 0; k < 4; k++)
      c[k] = crc32(k, key & key_mask);
    for (int r = 0; r < ROWS; r++) begin
      sel = index_sel[4*r +: 4];
      index[r] = select_field(c[sel[1:0]], sel[3:2]);
    end
    return index;
  endfunction

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  function automatic logic fits_mode(logic [2:0] opcode, logic meter);
    if (meter)
      return opcode == OP_READ || opcode == OP_METER || opcode == OP_WRITE;
    return opcode == OP_READ || opcode == OP_ADD || opcode == OP_CMADD || opcode == OP_WRITE || opcode == OP_MAX;
  endfunction

  function automatic row_op_t decode(config_t cfg, int row, logic thread, logic [9:0] index,
                                     logic [7:0] instr, logic [127:0] operands, logic accepted);
    /* verilator no_inline_task */
    row_op_t     op;
    logic [4:0]  control;
    logic [4:0]  entry;
    control      = cfg.control[row];
    entry        = instr[4:0];
    op.opcode    = instr[7:5];
    op.meter     = control[thread];
    op.operand   = operands[32*control[3:2] +: 32];
    op.profile   = entry < PROFILES ? cfg.profile[row][entry[3:0]] : 64'h0;
    op.active    = accepted && op.opcode != OP_NOP && op.opcode != 3'd7 && entry < PROFILES
                   && fits_mode(op.opcode, op.meter);
    if (op.meter) begin
      op.bank = {thread, index[8]};
      op.word = index[7:0];
      op.half = 1'b0;
    end else begin
      op.bank = {thread, index[9]};
      op.word = index[8:1];
      op.half = index[0];
    end
    return op;
  endfunction

  // ------------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------------
  function automatic logic [31:0] counter_of(row_op_t op, logic [63:0] word);
    return op.half ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] candidate(row_op_t op, logic [63:0] word);
    logic [32:0] sum;
    if (!op.active || op.meter || op.opcode != OP_CMADD)
      return 32'hffff_ffff;
    sum = {1'b0, counter_of(op, word)} + {1'b0, op.operand};
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  function automatic logic ahead(logic [31:0] t, logic [31:0] ts);
    logic [31:0] d;
    d = t - ts;
    return d != 0 && d < AHEAD_LIMIT;
  endfunction

  function automatic logic [31:0] meter_cost(logic [15:0] length, logic [15:0] rate);
    longint product;
    product = (longint'(length) * longint'(rate[11:0])) << rate[15:12];
    return 32'(product >> 16);
  endfunction

  // Returns the write flag; result, flag and the new word through outputs.
  function automatic logic execute(row_op_t op, logic [63:0] word, logic [31:0] m, logic [31:0] ts,
                                   logic [15:0] length, output logic [31:0] result,
                                   output logic [1:0] flag, output logic [63:0] next);
    /* verilator no_inline_task */
    logic [31:0] x, y, v, threshold, nx, ny;
    logic [31:0] tol_c, tol_p, cost_c, cost_p, bc, bp;
    logic [32:0] sum;
    logic        carry, pp, pc;
    result = '0;
    flag   = '0;
    next   = word;
    if (!op.active)
      return 1'b0;
    v = op.operand;
    if (!op.meter) begin
      x         = counter_of(op, word);
      threshold = {op.profile[63:48], op.profile[31:16]};
      sum       = {1'b0, x} + {1'b0, v};
      carry     = sum[32];
      nx        = x;
      case (op.opcode)
        OP_READ: begin
          result = x;
          flag   = {1'b0, x >= threshold};
          return 1'b0;
        end
        OP_ADD:   nx = carry ? 32'hffff_ffff : sum[31:0];
        OP_CMADD: nx = m > x ? m : x;
        OP_WRITE: nx = v;
        OP_MAX:   nx = v > x ? v : x;
        default:  nx = x;
      endcase
      result = nx;
      flag   = {(op.opcode == OP_ADD || op.opcode == OP_CMADD) ? carry : 1'b0, nx >= threshold};
      next   = op.half ? {nx, word[31:0]} : {word[63:32], nx};
      return 1'b1;
    end
    x = word[31:0];
    y = word[63:32];
    case (op.opcode)
      OP_READ: begin
        result = x;
        return 1'b0;
      end
      OP_WRITE: begin
        result = v;
        next   = {v, v};
        return 1'b1;
      end
      default: begin
        tol_c  = {6'h0, op.profile[31:16], 10'h0};
        tol_p  = {6'h0, op.profile[63:48], 10'h0};
        cost_c = meter_cost(length, op.profile[15:0]);
        cost_p = meter_cost(length, op.profile[47:32]);
        pc     = !ahead(x, ts) || x - ts <= tol_c;
        pp     = !ahead(y, ts) || y - ts <= tol_p;
        bc     = ahead(x, ts) ? x : ts;
        bp     = ahead(y, ts) ? y : ts;
        nx     = x;
        ny     = y;
        if (pp && pc) begin
          nx   = bc + cost_c;
          ny   = bp + cost_p;
          flag = 2'd0;
        end else if (pp) begin
          ny   = bp + cost_p;
          flag = 2'd1;
        end else begin
          flag = 2'd2;
        end
        result = nx;
        next   = {ny, nx};
        return 1'b1;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Sets of times on the 32-bit ring
  // ------------------------------------------------------------------------
  function automatic word_set_t exact(logic [63:0] word);
    return {64'h0, word};
  endfunction

  function automatic bit is_exact(word_set_t s);
    return s[127:64] == 64'h0;
  endfunction

  // Whether {lo + k, k = 0 to width} meets [a, b], with a <= b < 2^32
  function automatic bit ring_meets(logic [31:0] lo, longint width, longint a, longint b);
    longint s, e;
    if (width >= RING - 1)
      return 1'b1;
    s = longint'(lo);
    e = s + width;
    return (s <= b && e >= a) || (e >= a + RING && s <= b + RING);
  endfunction

  function automatic bit ring_within(logic [31:0] lo, longint width, longint a, longint b);
    longint s;
    s = longint'(lo);
    return width < RING && s >= a && s + width <= b;
  endfunction

  function automatic bit in_span(logic [31:0] v, logic [31:0] lo, logic [31:0] width);
    return v - lo <= width;
  endfunction

  function automatic logic [31:0] clip(longint width);
    return width >= RING - 1 ? 32'hffff_ffff : 32'(width);
  endfunction

  // Every time of the span lies behind ts, so a METER reads any of them alike.
  function automatic bit span_behind(logic [31:0] lo, logic [31:0] width, logic [31:0] ts);
    return !ring_meets(lo - ts, longint'(width), 1, AHEAD_LIMIT - 1);
  endfunction

  // Every time of the span lies behind ts, or ahead of it by more than the tolerance.
  function automatic bit span_alike(logic [31:0] lo, logic [31:0] width, logic [31:0] ts, logic [31:0] tolerance);
    return span_behind(lo, width, ts) || ring_within(lo - ts, longint'(width), longint'(tolerance) + 1, AHEAD_LIMIT - 1);
  endfunction

  // Ageing of a time span at any timestamp of [s, s + sw]
  function automatic bit may_age(logic [31:0] lo, logic [31:0] width, logic [31:0] s, longint sw);
    return ring_meets(lo - s - 32'(sw), longint'(width) + sw, AGE_FROM, AGE_UNTIL);
  endfunction

  function automatic bit must_age(logic [31:0] lo, logic [31:0] width, logic [31:0] s, longint sw);
    return ring_within(lo - s - 32'(sw), longint'(width) + sw, AGE_FROM, AGE_UNTIL);
  endfunction

  // The part of span a that lies in span b; the narrower of the two when they meet twice
  function automatic bit ring_clamp(logic [31:0] a, logic [31:0] aw, logic [31:0] b, longint bw,
                                    output logic [31:0] lo, output logic [31:0] width);
    longint off, e1;
    bit     first, second;
    if (bw >= RING - 1) begin
      lo    = a;
      width = aw;
      return 1'b1;
    end
    off    = longint'(b - a);
    e1     = off + bw;
    first  = off <= longint'(aw);
    second = e1 >= RING;
    if (first && second) begin
      lo    = longint'(aw) <= bw ? a : b;
      width = longint'(aw) <= bw ? aw : 32'(bw);
    end else if (first) begin
      lo    = b;
      width = 32'((e1 < longint'(aw) ? e1 : longint'(aw)) - off);
    end else if (second) begin
      lo    = a;
      width = 32'(e1 - RING < longint'(aw) ? e1 - RING : longint'(aw));
    end
    return first || second;
  endfunction

  // ------------------------------------------------------------------------
  // Ring address map
  // ------------------------------------------------------------------------
  function automatic int classify(logic write, logic [15:0] address);
    logic [3:0]  target;
    logic [11:0] offset;
    target = address[15:12];
    offset = address[11:0];
    if (target == TARGET_TOP)
      return offset <= TOP_STATUS ? ACCESS_REGISTER : ACCESS_FREE;
    if (target > 4'd8 && target != TARGET_ALL_ROWS)
      return ACCESS_FAIL;
    if (target == TARGET_ALL_ROWS && !write)
      return ACCESS_FAIL;
    if (offset < ROW_CONTROL)
      return ACCESS_REGISTER;
    if (offset == ROW_CONTROL)
      return ACCESS_REGISTER;
    if (offset == ROW_STATE)
      return write ? ACCESS_FREE : ACCESS_STATE;
    if (offset >= ROW_BANK_BASE && offset < 12'h800)
      return write ? ACCESS_FAIL : ACCESS_BANK;
    return ACCESS_FAIL;
  endfunction

  function automatic config_t reset_config();
    config_t cfg;
    cfg           = '0;
    cfg.key_mask  = '1;
    cfg.index_sel = INDEX_SEL_RESET;
    return cfg;
  endfunction

  // ------------------------------------------------------------------------
  // Key solver
  // ------------------------------------------------------------------------
  // The indices are linear in the key over GF(2), so a basis of keys, one for each index bit
  // of the eight rows, gives a key for any set of indices.
  class key_solver;

    logic [255:0] key_mask;
    logic [31:0]  index_sel;
    logic [255:0] basis [80];
    bit           ready;

    // Returns whether the eight indices are independent under this configuration.
    function bit setup(logic [255:0] mask, logic [31:0] sel);
      logic [79:0]  bv [80];
      logic [255:0] bk [80];
      bit           has [80];
      logic [79:0]  v;
      logic [255:0] k;
      key_mask  = mask;
      index_sel = sel;
      for (int b = 0; b < 80; b++)
        has[b] = 1'b0;
      for (int i = 0; i < 256; i++) begin
        k = 256'h1 << i;
        v = row_indices(key_mask, index_sel, k);
        for (int p = 79; p >= 0; p--) begin
          if (!v[p])
            continue;
          if (has[p]) begin
            v ^= bv[p];
            k ^= bk[p];
          end else begin
            bv[p]  = v;
            bk[p]  = k;
            has[p] = 1'b1;
            break;
          end
        end
      end
      ready = 1'b1;
      for (int p = 0; p < 80; p++)
        if (!has[p])
          ready = 1'b0;
      if (!ready)
        return 1'b0;
      for (int p = 0; p < 80; p++)
        for (int r = 0; r < p; r++)
          if (bv[p][r]) begin
            bv[p] ^= bv[r];
            bk[p] ^= bk[r];
          end
      for (int p = 0; p < 80; p++)
        basis[p] = bk[p];
      return 1'b1;
    endfunction

    // Index of one word in a row, by the row's mode for the thread
    function logic [9:0] word_index(logic meter, int bank_bit, int word, int half);
      if (meter)
        return {1'b0, bank_bit[0], word[7:0]};
      return {bank_bit[0], word[7:0], half[0]};
    endfunction

    // Indices of every row for one bank bit and word, the word offset by the row number
    function logic [ROWS-1:0][9:0] same_word(logic [ROWS-1:0] meter, int bank_bit, int word, int half, int spread);
      logic [ROWS-1:0][9:0] target;
      for (int r = 0; r < ROWS; r++)
        target[r] = word_index(meter[r], bank_bit, (word + spread * r) % 256, half);
      return target;
    endfunction

    // Returns a key whose indices are the target, or x when the target is not met.
    function logic [255:0] key_for(logic [ROWS-1:0][9:0] target);
      logic [255:0] key;
      key = '0;
      for (int b = 0; b < 80; b++)
        if (target[b / 10][b % 10])
          key ^= basis[b];
      if (!ready || row_indices(key_mask, index_sel, key) != target)
        return 'x;
      return key;
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------
  class salu_model;

    // Configuration versions, each in force from some cycle in [lo, hi]
    config_t     versions[$];
    longint      version_lo[$];
    longint      version_hi[$];
    int          floor_early;
    int          floor_late;

    // A sweep clear or an ageing step lands in a slot that the asynchronous ring leaves open, so
    // each bank word holds every value that the observations so far allow, each with a flag for
    // a sweep clear still to come. Packet results and ring reads narrow the set, and the end of a
    // sweep, seen in STATE, settles it.
    word_set_t   hv [ALL_WORDS][HYPOTHESES];
    bit          hp [ALL_WORDS][HYPOTHESES];
    int          hn [ALL_WORDS];
    int          wlast [ALL_WORDS];
    longint      wcycle [ALL_WORDS];
    int          pend_from [ROWS];
    int          age_from [ROWS][2];
    int          age_to [ROWS][2];
    bit          restart_pending [ROWS];
    longint      restart_until [ROWS];
    bit          age_stop [ROWS][2];

    // Timestamp of every core cycle, and the same without wrapping
    logic [31:0] ts_log[$];
    longint      ts_line[$];

    // Slot owner and accept rule
    bit          owner;
    int          idle;
    bit          status_reject;

    // Sweep state as read through the ring: 0 none, 1 running, 2 done
    int          sweep_state [ROWS];
    longint      sweep_cycle [ROWS];

    // Deferred events, applied in the order of processed packets
    int          event_kind[$];
    longint      event_cycle[$];
    int          event_row[$];
    int          event_log[$];
    logic [63:0] event_data[$];

    // Scratch of one packet
    int          early[$];
    int          late[$];
    int          combo_early[$];
    int          combo_late[$];
    bit          consistent [CONFIGS];
    string       report [CONFIGS];
    int          touched [CONFIGS][ROWS];
    row_op_t     ops [ROWS];
    word_set_t   kv [CONFIGS][ROWS][HYPOTHESES];
    bit          kp [CONFIGS][ROWS][HYPOTHESES];
    int          kn [CONFIGS][ROWS];
    word_set_t   nv [HYPOTHESES];
    bit          np [HYPOTHESES];
    int          nn;
    int          choice [4];
    logic [31:0] cm_res [4];
    logic [1:0]  cm_flag [4];
    logic [63:0] cm_next [4];

    // Errors and coverage
    string       errors[$];
    int          group_seen;
    int          opcode_seen [8];
    int          color_seen [3];

    function new();
      versions.push_back(reset_config());
      version_lo.push_back(0);
      version_hi.push_back(-1);
      floor_early = 0;
      floor_late  = 0;
      for (int w = 0; w < ALL_WORDS; w++) begin
        hn[w]     = 0;
        wlast[w]  = 0;
        wcycle[w] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        pend_from[r]   = 0;
        age_from[r]    = '{NEVER, NEVER};
        age_to[r]      = '{NEVER, NEVER};
        sweep_state[r] = 0;
        sweep_cycle[r] = 0;
        restart_pending[r] = 1'b0;
        restart_until[r]   = -1;
        age_stop[r]        = '{1'b0, 1'b0};
      end
      ts_log.push_back(32'h0);
      ts_line.push_back(0);
      owner         = 1'b0;
      idle          = 100;
      status_reject = 1'b0;
      group_seen    = 0;
      for (int k = 0; k < 8; k++)
        opcode_seen[k] = 0;
      for (int k = 0; k < 3; k++)
        color_seen[k] = 0;
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    function int log_now();
      return ts_log.size() - 1;
    endfunction

    // in_timestamp of a core edge, valid or not, in reset or not
    function void tick(logic [31:0] ts);
      ts_line.push_back(ts_line[log_now()] + longint'(ts - ts_log[log_now()]));
      ts_log.push_back(ts);
    endfunction

    // Timestamps of the log entries lo to hi as a start and an unwrapped width
    function void ts_span(int lo, int hi, output logic [31:0] start, output longint width);
      if (lo < 0)
        lo = 0;
      if (hi < lo)
        hi = lo;
      start = ts_log[lo];
      width = ts_line[hi] - ts_line[lo];
    endfunction

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------
    function config_t config_at(longint cycle);
      int c;
      c = 0;
      for (int i = 0; i < versions.size(); i++)
        if (version_hi[i] < cycle)
          c = i;
      return versions[c];
    endfunction

    function config_t latest();
      return versions[versions.size() - 1];
    endfunction

    function void push_version(config_t cfg, longint lo, longint hi);
      versions.push_back(cfg);
      version_lo.push_back(lo);
      version_hi.push_back(hi);
    endfunction

    function void candidates(longint cycle, int floor, ref int list[$]);
      int c;
      list.delete();
      c = 0;
      for (int i = 0; i < versions.size(); i++)
        if (version_hi[i] < cycle)
          c = i;
      if (c >= floor)
        list.push_back(c);
      for (int i = c + 1; i < versions.size(); i++)
        if (version_lo[i] <= cycle && i >= floor)
          list.push_back(i);
    endfunction

    // Returns the access class. A write that takes effect adds a version in force from cycle on.
    function int write_start(logic [15:0] address, logic [63:0] data, longint cycle);
      config_t     cfg;
      int          kind;
      logic [3:0]  target;
      logic [11:0] offset;
      logic [7:0]  rows;
      kind   = classify(1'b1, address);
      target = address[15:12];
      offset = address[11:0];
      if (kind != ACCESS_REGISTER)
        return kind;
      cfg = latest();
      if (target == TARGET_TOP) begin
        if (offset < 12'd4)
          cfg.key_mask[64*offset[1:0] +: 64] = data;
        else if (offset == TOP_INDEX_SEL)
          cfg.index_sel = data[31:0];
        else if (data[0])
          status_reject = 1'b0;
      end else begin
        rows = target == TARGET_ALL_ROWS ? 8'hff : 8'h01 << target[2:0];
        for (int r = 0; r < ROWS; r++) begin
          if (!rows[r])
            continue;
          if (offset < ROW_CONTROL) begin
            if (offset < PROFILES)
              cfg.profile[r][offset[3:0]] = data;
          end else begin
            for (int t = 0; t < 2; t++) begin
              if (data[4] && data[t] && !(cfg.control[r][4] && cfg.control[r][t])) begin
                age_from[r][t] = log_now();
                age_to[r][t]   = NEVER;
              end
              if (!(data[4] && data[t]) && cfg.control[r][4] && cfg.control[r][t])
                age_stop[r][t] = 1'b1;
            end
            cfg.control[r] = data[4:0];
            if (data[8]) begin
              if (sweep_state[r] == 1) begin
                restart_pending[r] = 1'b1;
                restart_until[r]   = FOREVER;
              end
              sweep_start(r, cycle);
            end
          end
        end
      end
      push_version(cfg, cycle, FOREVER);
      return kind;
    endfunction

    // The write is known to have landed by this cycle.
    function void write_end(longint cycle);
      int last;
      for (int r = 0; r < ROWS; r++) begin
        if (restart_pending[r]) begin
          restart_until[r]   = cycle;
          restart_pending[r] = 1'b0;
        end
        for (int t = 0; t < 2; t++)
          if (age_stop[r][t]) begin
            age_to[r][t]   = log_now() + 1;
            age_stop[r][t] = 1'b0;
          end
      end
      last = versions.size() - 1;
      if (version_hi[last] == FOREVER)
        version_hi[last] = cycle;
    endfunction

    // Value of a register read, for ACCESS_REGISTER addresses.
    function logic [63:0] read_register(logic [15:0] address, longint cycle);
      config_t     cfg;
      logic [3:0]  target;
      logic [11:0] offset;
      cfg    = config_at(cycle);
      target = address[15:12];
      offset = address[11:0];
      if (target == TARGET_TOP) begin
        if (offset < 12'd4)
          return cfg.key_mask[64*offset[1:0] +: 64];
        if (offset == TOP_INDEX_SEL)
          return {32'h0, cfg.index_sel};
        return {63'h0, status_reject};
      end
      if (offset == ROW_CONTROL)
        return {59'h0, cfg.control[target[2:0]]};
      if (offset < PROFILES)
        return cfg.profile[target[2:0]][offset[3:0]];
      return 64'h0;
    endfunction

    // ----------------------------------------------------------------------
    // Slot owner, at the edge where a request is sampled
    // ----------------------------------------------------------------------
    function logic slot(logic valid, logic thread, output int log_before, output int log_after);
      logic accepted;
      logic predicted;
      predicted  = ~owner;
      accepted   = valid && (thread == predicted || idle > 3);
      owner      = accepted ? thread : predicted;
      idle       = accepted ? 1 : (idle < 100 ? idle + 1 : idle);
      log_before = log_now() - 1;
      if (valid && !accepted)
        status_reject = 1'b1;
      log_after = log_now();
      return accepted;
    endfunction

    // First edge of a core reset.
    function void core_reset(longint cycle);
      int last;
      owner         = 1'b0;
      idle          = 100;
      status_reject = 1'b0;
      last          = versions.size() - 1;
      if (version_hi[last] > cycle + 3)
        version_hi[last] = cycle + 3;
      push_version(reset_config(), cycle, cycle + 3);
      schedule(3, cycle, 0, 64'h0);
      for (int r = 0; r < ROWS; r++) begin
        sweep_state[r] = 0;
        for (int t = 0; t < 2; t++)
          if (age_to[r][t] > log_now())
            age_to[r][t] = log_now();
      end
    endfunction

    // ----------------------------------------------------------------------
    // Sweep and bank reads through the ring
    // ----------------------------------------------------------------------
    function void sweep_start(int row, longint cycle);
      sweep_state[row] = 1;
      sweep_cycle[row] = cycle;
      schedule(0, cycle, row, 64'h0);
    endfunction

    // Checks a STATE read; returns 1 when the sweep is seen done for the first time.
    function bit state_read(int row, logic [63:0] value, longint cycle);
      string where;
      where = $sformatf("STATE of row %0d read 0x%0h", row, value);
      if (value[63:2] != 0)
        fail({where, ": unused bits set"});
      case (sweep_state[row])
        0: if (value[1:0] != 2'b00)
             fail({where, ", no sweep since reset"});
        1: begin
          if (value[1:0] == 2'b10) begin
            if (cycle - sweep_cycle[row] < 1000)
              fail($sformatf("%s, done after %0d cycles, below the 1,024 slots of a pass", where,
                             cycle - sweep_cycle[row]));
            sweep_state[row] = 2;
            schedule(1, cycle, row, 64'h0);
            return 1'b1;
          end
          if (value[1:0] != 2'b01)
            fail({where, ", a sweep is running or done"});
        end
        default: if (value[1:0] != 2'b10)
          fail({where, ", the sweep was done"});
      endcase
      return 1'b0;
    endfunction

    function void bank_read(int row, logic [9:0] address, logic [63:0] value, longint cycle);
      schedule(2, cycle, row * ROW_WORDS + address, value);
    endfunction

    function void schedule(int kind, longint cycle, int row, logic [63:0] data);
      event_kind.push_back(kind);
      event_cycle.push_back(cycle);
      event_row.push_back(row);
      event_log.push_back(log_now());
      event_data.push_back(data);
    endfunction

    // Applies the events of every cycle up to the last processed sample.
    function void advance(longint cycle);
      while (event_kind.size() > 0 && event_cycle[0] <= cycle) begin
        apply_event(event_kind[0], event_row[0], event_log[0], event_data[0], event_cycle[0]);
        void'(event_kind.pop_front());
        void'(event_cycle.pop_front());
        void'(event_row.pop_front());
        void'(event_log.pop_front());
        void'(event_data.pop_front());
      end
    endfunction

    function void apply_event(int kind, int row, int upto, logic [63:0] data, longint cycle);
      int w;
      case (kind)
        0: begin
          pend_from[row] = upto;
          for (w = row * ROW_WORDS; w < (row + 1) * ROW_WORDS; w++)
            for (int h = 0; h < hn[w]; h++)
              hp[w][h] = 1'b1;
          for (w = row * ROW_WORDS; w < (row + 1) * ROW_WORDS; w++)
            if (hn[w] == 0) begin
              hn[w]    = 1;
              hv[w][0] = {64'h0, 64'hx};
              hp[w][0] = 1'b1;
            end
        end
        1: begin
          for (w = row * ROW_WORDS; w < (row + 1) * ROW_WORDS; w++) begin
            expand(w, upto);
            drop_pending(w);
            wlast[w]  = upto;
            wcycle[w] = cycle;
          end
        end
        2: begin
          check_bank_word(row, upto, data);
          wcycle[row] = cycle;
        end
        default: begin
          for (w = 0; w < ALL_WORDS; w++) begin
            expand(w, upto);
            for (int h = 0; h < hn[w]; h++)
              hp[w][h] = 1'b0;
            settle_unknown(w);
            dedupe(w);
            wlast[w]  = upto;
            wcycle[w] = cycle;
          end
        end
      endcase
    endfunction

    // A word that may still hold its value from before the first sweep is unknown.
    function void settle_unknown(int w);
      for (int h = 0; h < hn[w]; h++)
        if ($isunknown(hv[w][h][63:0]))
          hn[w] = 0;
    endfunction

    function void drop_pending(int w);
      int n;
      n = 0;
      for (int h = 0; h < hn[w]; h++)
        if (!hp[w][h]) begin
          hv[w][n] = hv[w][h];
          hp[w][n] = 1'b0;
          n++;
        end
      hn[w] = n;
      if (n == 0)
        fail($sformatf("model: word %0d lost every hypothesis at the end of a sweep", w));
    endfunction

    function void check_bank_word(int w, int upto, logic [63:0] value);
      int n;
      expand(w, upto);
      n = 0;
      for (int h = 0; h < hn[w]; h++)
        if (fits(hv[w][h], value)) begin
          hv[w][n] = exact(value);
          hp[w][n] = hp[w][h];
          n++;
        end
      if (n == 0) begin
        if (hn[w] == 0)
          fail($sformatf("ring read of row %0d bank %0d word %0d returned 0x%016h, word not known to the model",
                         w / ROW_WORDS, (w / WORDS) % BANKS, w % WORDS, value));
        else
          fail($sformatf("ring read of row %0d bank %0d word %0d returned 0x%016h, expected 0x%016h%s",
                         w / ROW_WORDS, (w / WORDS) % BANKS, w % WORDS, value, hv[w][0][63:0],
                         hn[w] > 1 ? " or another open value" : ""));
        return;
      end
      hn[w] = n;
      dedupe(w);
    endfunction

    // ----------------------------------------------------------------------
    // Hypotheses
    // ----------------------------------------------------------------------
    function bit fits(word_set_t s, logic [63:0] value);
      if ($isunknown(s[63:0]))
        return 1'b0;
      return in_span(value[31:0], s[31:0], s[95:64]) && in_span(value[63:32], s[63:32], s[127:96]);
    endfunction

    function void add_hypothesis(int w, word_set_t value, bit pending);
      for (int h = 0; h < hn[w]; h++)
        if (hv[w][h] === value && hp[w][h] == pending)
          return;
      if (hn[w] == HYPOTHESES) begin
        fail($sformatf("model: word %0d has more than %0d open values", w, HYPOTHESES));
        return;
      end
      hv[w][hn[w]] = value;
      hp[w][hn[w]] = pending;
      hn[w]++;
    endfunction

    // Adds what a sweep clear or an ageing step may have done to the word since it was last seen.
    // A clear before a restarted sweep has landed may belong to the old pass, so the word may still
    // wait for the clear of the new one.
    function void expand(int w, int upto);
      int          row, bank, n, c_lo, a_lo, a_hi;
      bit          meter, pending, ageing, again;
      logic [31:0] start;
      longint      width;
      word_set_t   cleared;
      row     = w / ROW_WORDS;
      bank    = (w / WORDS) % BANKS;
      meter   = latest().control[row][bank / 2];
      pending = 1'b0;
      for (int h = 0; h < hn[w]; h++)
        pending |= hp[w][h];
      a_lo   = wlast[w] > age_from[row][bank / 2] ? wlast[w] : age_from[row][bank / 2];
      a_hi   = upto < age_to[row][bank / 2] - 1 ? upto : age_to[row][bank / 2] - 1;
      ageing = age_from[row][bank / 2] != NEVER && a_lo <= a_hi;
      again  = wcycle[w] < restart_until[row];
      if (pending && !meter) begin
        add_hypothesis(w, exact(64'h0), 1'b0);
        if (again)
          add_hypothesis(w, exact(64'h0), 1'b1);
      end
      if (pending && meter) begin
        c_lo = wlast[w] > pend_from[row] ? wlast[w] : pend_from[row];
        ts_span(c_lo, upto, start, width);
        cleared = {clip(width), clip(width), start, start};
        add_hypothesis(w, cleared, 1'b0);
        if (again)
          add_hypothesis(w, cleared, 1'b1);
      end
      if (!ageing)
        return;
      n = hn[w];
      for (int h = 0; h < n; h++)
        if (!$isunknown(hv[w][h][63:0]))
          age_options(w, hv[w][h], hp[w][h], a_lo, a_hi, a_hi - 2 * PASS_SPAN, 1'b0);
    endfunction

    // Adds the words that ageing steps in log entries lo to hi may leave, the last step falling
    // at or after last. With settled set, every word was visited in lo to hi and the unaged
    // time is dropped where a step must have moved it.
    function void age_options(int w, word_set_t s, bit pending, int lo, int hi, int last, bit settled);
      logic [31:0] start, aged_start;
      longint      width, aged_width;
      bit          keep_x, keep_y, move_x, move_y;
      word_set_t   aged;
      ts_span(lo, hi, start, width);
      ts_span(last > lo ? last : lo, hi, aged_start, aged_width);
      aged   = {clip(aged_width), clip(aged_width), aged_start - AGE_DISTANCE, aged_start - AGE_DISTANCE};
      move_x = may_age(s[31:0], s[95:64], start, width);
      move_y = may_age(s[63:32], s[127:96], start, width);
      keep_x = !(settled && must_age(s[31:0], s[95:64], start, width));
      keep_y = !(settled && must_age(s[63:32], s[127:96], start, width));

      // A time left alone by the step of a settled pass lay within 2^29 behind to 2^28 ahead.
      if (settled) begin
        keep_x = keep_x && ring_clamp(s[31:0], s[95:64], start - AGE_DISTANCE, width + AGE_DISTANCE + AHEAD_LIMIT - 1,
                                      s[31:0], s[95:64]);
        keep_y = keep_y && ring_clamp(s[63:32], s[127:96], start - AGE_DISTANCE, width + AGE_DISTANCE + AHEAD_LIMIT - 1,
                                      s[63:32], s[127:96]);
      end
      if (keep_x && keep_y && settled)
        add_hypothesis(w, s, pending);
      if (move_x && keep_y)
        add_hypothesis(w, {s[127:96], aged[95:64], s[63:32], aged[31:0]}, pending);
      if (keep_x && move_y)
        add_hypothesis(w, {aged[127:96], s[95:64], aged[63:32], s[31:0]}, pending);
      if (move_x && move_y)
        add_hypothesis(w, aged, pending);
    endfunction

    // Settles every meter word of a row after an ageing pass with no traffic on its banks in the
    // last PASS_SPAN cycles.
    function void age_settle(int row);
      int        n, lo;
      word_set_t old_v [HYPOTHESES];
      bit        old_p [HYPOTHESES];
      lo = log_now() - PASS_SPAN;
      if (lo < age_from[row][0] && lo < age_from[row][1])
        fail($sformatf("bench: ageing of row %0d settled less than a pass after it started", row));
      for (int w = row * ROW_WORDS; w < (row + 1) * ROW_WORDS; w++) begin
        if (!latest().control[row][((w / WORDS) % BANKS) / 2])
          continue;
        expand(w, log_now());
        n = hn[w];
        for (int h = 0; h < n; h++) begin
          old_v[h] = hv[w][h];
          old_p[h] = hp[w][h];
        end
        hn[w] = 0;
        for (int h = 0; h < n; h++)
          if ($isunknown(old_v[h][63:0]))
            add_hypothesis(w, old_v[h], old_p[h]);
          else
            age_options(w, old_v[h], old_p[h], lo, log_now(), lo, 1'b1);
        wlast[w] = log_now();
      end
    endfunction

    function void dedupe(int w);
      int n;
      bit same;
      n = 0;
      for (int h = 0; h < hn[w]; h++) begin
        same = 1'b0;
        for (int k = 0; k < n; k++)
          if (hv[w][k] === hv[w][h] && hp[w][k] == hp[w][h])
            same = 1'b1;
        if (!same) begin
          hv[w][n] = hv[w][h];
          hp[w][n] = hp[w][h];
          n++;
        end
      end
      hn[w] = n;
    endfunction

    // ----------------------------------------------------------------------
    // Packets
    // ----------------------------------------------------------------------
    // Checks one result against the model and updates the banks. With observed low a core
    // reset took the result, but the update was made.
    function void process(packet_t p, logic [255:0] result, logic [15:0] flag, bit observed);
      config_t              cfg;
      logic [ROWS-1:0][9:0] index;
      int                   count;
      int                   min_early, min_late;

      if (!p.accepted) begin
        if (observed && (result != 0 || flag != 0))
          fail($sformatf("cycle %0d: rejected request returned result 0x%0h flags 0x%0h, expected zeros",
                         p.cycle, result, flag));
        return;
      end

      // Configurations that the packet may have used
      candidates(p.cycle + 1, floor_early, early);
      candidates(p.cycle + 3, floor_late, late);
      combo_early.delete();
      combo_late.delete();
      foreach (early[i])
        foreach (late[j])
          if (late[j] >= early[i] && combo_early.size() < CONFIGS) begin
            combo_early.push_back(early[i]);
            combo_late.push_back(late[j]);
          end
      if (combo_early.size() == 0) begin
        fail($sformatf("model: no configuration for the packet of cycle %0d", p.cycle));
        return;
      end

      // Evaluation under each of them
      count = 0;
      foreach (combo_early[c]) begin
        cfg           = versions[combo_late[c]];
        cfg.key_mask  = versions[combo_early[c]].key_mask;
        cfg.index_sel = versions[combo_early[c]].index_sel;
        index         = row_indices(cfg.key_mask, cfg.index_sel, p.request.key);
        for (int r = 0; r < ROWS; r++) begin
          ops[r] = decode(cfg, r, p.request.thread, index[r], p.request.instr[8*r +: 8],
                          p.request.operand, 1'b1);
          touched[c][r] = ops[r].active ? r * ROW_WORDS + ops[r].bank * WORDS + ops[r].word : -1;
          if (ops[r].active)
            expand(touched[c][r], p.log_before);
        end
        consistent[c] = evaluate(c, p, result, flag, observed);
        if (consistent[c])
          count++;
      end

      if (count == 0) begin
        fail($sformatf("cycle %0d thread %0d: %s", p.cycle, p.request.thread,
                       report[combo_early.size() - 1]));
        return;
      end

      // A later packet never sees an older configuration
      min_early = NEVER;
      min_late  = NEVER;
      foreach (combo_early[c])
        if (consistent[c]) begin
          if (combo_early[c] < min_early)
            min_early = combo_early[c];
          if (combo_late[c] < min_late)
            min_late = combo_late[c];
        end
      if (min_early > floor_early)
        floor_early = min_early;
      if (min_late > floor_late)
        floor_late = min_late;

      commit(p);
    endfunction

    function bit known(int w);
      if (hn[w] == 0)
        return 1'b0;
      for (int h = 0; h < hn[w]; h++)
        if ($isunknown(hv[w][h][63:0]))
          return 1'b0;
      return 1'b1;
    endfunction

    // Executes one row on a set of words. Returns whether the observed result fits, with the
    // words that remain in next.
    function bit run_set(row_op_t op, word_set_t s, logic [31:0] ts, logic [15:0] length, bit observed,
                         logic [31:0] obs_r, logic [1:0] obs_f, output word_set_t next);
      logic [63:0] word;
      logic [31:0] res;
      logic [1:0]  fl;
      logic        write;
      bit          x_kept, y_kept;
      write = execute(op, s[63:0], 32'hffff_ffff, ts, length, res, fl, word);
      if (is_exact(s) || op.opcode == OP_WRITE) begin
        next = write ? exact(word) : s;
        return !observed || (res == obs_r && fl == obs_f);
      end

      // An open meter word keeps its span wherever the METER does not write, and a READ narrows x.
      x_kept = 1'b1;
      y_kept = 1'b1;
      if (op.opcode == OP_METER) begin
        if (!span_alike(s[31:0], s[95:64], ts, {6'h0, op.profile[31:16], 10'h0})
            || !span_alike(s[63:32], s[127:96], ts, {6'h0, op.profile[63:48], 10'h0}))
          fail($sformatf("model: METER at 0x%08h on open times 0x%08h+%0d, 0x%08h+%0d that do not meet it alike",
                         ts, s[31:0], s[95:64], s[63:32], s[127:96]));
        x_kept = fl != 2'd0;
        y_kept = fl == 2'd2;
      end
      next = {y_kept ? s[127:96] : 32'h0, x_kept ? s[95:64] : 32'h0,
              y_kept ? s[63:32] : word[63:32], x_kept ? s[31:0] : word[31:0]};
      if (!x_kept)
        return !observed || (res == obs_r && fl == obs_f);
      if (!observed)
        return 1'b1;
      if (fl != obs_f || !in_span(obs_r, s[31:0], s[95:64]))
        return 1'b0;
      next[95:64] = 32'h0;
      next[31:0]  = obs_r;
      return 1'b1;
    endfunction

    // Evaluates the rows of one packet under configuration c. Returns whether every row matches.
    function bit evaluate(int c, packet_t p, logic [255:0] result, logic [15:0] flag, bit observed);
      bit          ok;
      int          w;
      logic [31:0] res, obs_r;
      logic [1:0]  fl, obs_f;
      logic [63:0] next;
      word_set_t   next_set;
      int          members[$];
      int          total, rest;
      logic [31:0] m;
      bit          all_match, any_match;

      ok        = 1'b1;
      report[c] = "";
      for (int r = 0; r < ROWS; r++)
        kn[c][r] = 0;

      for (int r = 0; r < ROWS; r++) begin
        obs_r = result[32*r +: 32];
        obs_f = flag[2*r +: 2];
        if (ops[r].opcode == OP_CMADD && ops[r].active)
          continue;
        if (!ops[r].active) begin
          if (observed && (obs_r != 0 || obs_f != 0)) begin
            ok = 1'b0;
            report[c] = {report[c], $sformatf("row %0d (no operation) result 0x%08h flags %0d, expected zeros; ",
                                              r, obs_r, obs_f)};
          end
          continue;
        end
        w = touched[c][r];
        if (!known(w)) begin
          fail($sformatf("model: cycle %0d row %0d uses bank %0d word %0d, which holds no known value",
                         p.cycle, r, ops[r].bank, ops[r].word));
          ok = 1'b0;
          continue;
        end
        opcode_seen[ops[r].opcode]++;
        any_match = 1'b0;
        for (int h = 0; h < hn[w]; h++) begin
          if (run_set(ops[r], hv[w][h], p.request.timestamp, p.request.length, observed, obs_r, obs_f, next_set)) begin
            any_match = 1'b1;
            keep(c, r, next_set, hp[w][h]);
          end
        end
        if (ops[r].meter && ops[r].opcode == OP_METER && obs_f < 3)
          color_seen[obs_f]++;
        if (!any_match) begin
          ok = 1'b0;
          void'(execute(ops[r], hv[w][0][63:0], 32'hffff_ffff, p.request.timestamp, p.request.length, res, fl, next));
          report[c] = {report[c], $sformatf("row %0d opcode %0d bank %0d word %0d half %0d: result 0x%08h flags %0d, expected 0x%08h flags %0d%s; ",
                                            r, ops[r].opcode, ops[r].bank, ops[r].word, ops[r].half, obs_r, obs_f,
                                            res, fl, hn[w] > 1 ? " (or another open value)" : "")};
        end
      end

      // Conservative update in each group of four
      for (int g = 0; g < ROWS / 4; g++) begin
        members.delete();
        for (int r = 4 * g; r < 4 * g + 4; r++)
          if (ops[r].active && ops[r].opcode == OP_CMADD)
            members.push_back(r);
        if (members.size() == 0)
          continue;
        total = 1;
        foreach (members[i]) begin
          w = touched[c][members[i]];
          if (!known(w)) begin
            fail($sformatf("model: cycle %0d row %0d uses bank %0d word %0d, which holds no known value",
                           p.cycle, members[i], ops[members[i]].bank, ops[members[i]].word));
            return 1'b0;
          end
          total *= hn[w];
        end
        if (total > COMBINATIONS) begin
          fail($sformatf("model: cycle %0d has %0d open CMADD combinations", p.cycle, total));
          return 1'b0;
        end
        opcode_seen[OP_CMADD] += members.size();
        if (members.size() > 1)
          group_seen++;
        any_match = 1'b0;
        for (int k = 0; k < total; k++) begin
          rest = k;
          m    = 32'hffff_ffff;
          foreach (members[i]) begin
            w         = touched[c][members[i]];
            choice[i] = rest % hn[w];
            rest      = rest / hn[w];
            if (candidate(ops[members[i]], hv[w][choice[i]][63:0]) < m)
              m = candidate(ops[members[i]], hv[w][choice[i]][63:0]);
          end
          all_match = 1'b1;
          foreach (members[i]) begin
            w = touched[c][members[i]];
            void'(execute(ops[members[i]], hv[w][choice[i]][63:0], m, p.request.timestamp, p.request.length,
                          cm_res[i], cm_flag[i], cm_next[i]));
            if (cm_res[i] != result[32*members[i] +: 32] || cm_flag[i] != flag[2*members[i] +: 2])
              all_match = 1'b0;
          end
          if (k == 0 && observed && !all_match && total == 1)
            foreach (members[i])
              report[c] = {report[c], $sformatf("row %0d CMADD bank %0d word %0d half %0d (group minimum 0x%08h): result 0x%08h flags %0d, expected 0x%08h flags %0d; ",
                                                members[i], ops[members[i]].bank, ops[members[i]].word,
                                                ops[members[i]].half, m, result[32*members[i] +: 32],
                                                flag[2*members[i] +: 2], cm_res[i], cm_flag[i])};
          if (all_match || !observed) begin
            any_match = 1'b1;
            foreach (members[i]) begin
              w = touched[c][members[i]];
              keep(c, members[i], exact(cm_next[i]), hp[w][choice[i]]);
            end
          end
        end
        if (!any_match) begin
          ok = 1'b0;
          if (total > 1)
            report[c] = {report[c], $sformatf("CMADD group %0d matches none of %0d open combinations; ", g, total)};
        end
      end
      return ok;
    endfunction

    function void keep(int c, int r, word_set_t value, bit pending);
      for (int h = 0; h < kn[c][r]; h++)
        if (kv[c][r][h] === value && kp[c][r][h] == pending)
          return;
      if (kn[c][r] == HYPOTHESES) begin
        fail("model: too many open values for one word");
        return;
      end
      kv[c][r][kn[c][r]] = value;
      kp[c][r][kn[c][r]] = pending;
      kn[c][r]++;
    endfunction

    function void keep_new(word_set_t value, bit pending);
      for (int h = 0; h < nn; h++)
        if (nv[h] === value && np[h] == pending)
          return;
      if (nn == HYPOTHESES) begin
        fail("model: too many open values for one word");
        return;
      end
      nv[nn] = value;
      np[nn] = pending;
      nn++;
    endfunction

    // Writes back the surviving values of every word that a consistent configuration touched.
    function void commit(packet_t p);
      int words[$];
      int w;
      bit everywhere, listed;
      for (int r = 0; r < ROWS; r++) begin
        words.delete();
        foreach (combo_early[c])
          if (consistent[c] && touched[c][r] >= 0) begin
            listed = 1'b0;
            foreach (words[i])
              if (words[i] == touched[c][r])
                listed = 1'b1;
            if (!listed)
              words.push_back(touched[c][r]);
          end
        foreach (words[i]) begin
          w          = words[i];
          nn         = 0;
          everywhere = 1'b1;
          foreach (combo_early[c])
            if (consistent[c]) begin
              if (touched[c][r] == w) begin
                for (int h = 0; h < kn[c][r]; h++)
                  keep_new(kv[c][r][h], kp[c][r][h]);
              end else begin
                everywhere = 1'b0;
              end
            end
          if (!everywhere)
            for (int h = 0; h < hn[w]; h++)
              keep_new(hv[w][h], hp[w][h]);
          for (int h = 0; h < nn; h++) begin
            hv[w][h] = nv[h];
            hp[w][h] = np[h];
          end
          hn[w]     = nn;
          wlast[w]  = p.log_after;
          wcycle[w] = p.cycle;
        end
      end
    endfunction

  endclass

endpackage
