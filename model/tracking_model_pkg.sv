package tracking_model_pkg;

  localparam int LINES = 8;
  localparam int OFFSETS = 64;
  localparam int NODE_DELAY = 6;
  localparam int MULTIPLIES_PER_HEAD = 48;
  localparam int RECORD_WORDS = 16;
  localparam int PINV_WORDS = 20;

  // busy period steps after the sweep end, besides the round trips and multiplies
  localparam int REQUEST_DELAY = 5;
  localparam int INJECT_CYCLES = 2;
  localparam int MAC_LATENCY = 8;
  localparam int RESULT_WRITE = 2;
  localparam int STREAM_WAIT = 4;
  localparam int STREAM_READ = 7;

  // a sweep this short always meets the previous update request, because a
  // service sends at least 22 requests on the chain after a round trip
  localparam int HOLD_CERTAIN_CYCLES = 24;
  localparam int SERVICE_LIMIT_CYCLES = 1024;
  localparam int UPDATE_MARGIN = 64;

  typedef enum int {STOPPED, RUNNING, HELD} head_state_t;

  typedef logic [31:0] word_t;

  // arithmetic

  localparam longint MOST_32 = 64'sd2147483647;
  localparam longint LEAST_32 = -64'sd2147483648;

  function automatic word_t sat32(longint value);
    if (value > MOST_32) return 32'h7fffffff;
    if (value < LEAST_32) return 32'h80000000;
    return word_t'(value);
  endfunction

  function automatic bit saturates(longint value);
    return value > MOST_32 || value < LEAST_32;
  endfunction

  function automatic longint signed32(word_t value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint weight_of(word_t weights, int k);
    return longint'($signed(weights[8*k +: 8]));
  endfunction

  function automatic longint bin_product(logic [7:0] count, word_t weights, int k);
    return longint'(count) * weight_of(weights, k);
  endfunction

  function automatic word_t tune_word(word_t working, word_t start, word_t step, int index);
    return working + start + word_t'(index) * step;
  endfunction

  // pi servo of one line
  typedef struct {
    word_t integrator;
    word_t next;
    word_t deviation;
  } servo_t;

  function automatic servo_t servo_line(bit visited, word_t slope_sum, word_t integrator,
                                        word_t nominal, word_t next, logic [15:0] kp,
                                        logic [15:0] ki);
    servo_t result;
    longint error;
    longint integral;
    if (!visited) begin
      result.integrator = integrator;
      result.next = next;
      result.deviation = next - nominal;
      return result;
    end
    error = signed32(slope_sum);
    integral = signed32(sat32(signed32(integrator) + ((signed16(ki) * error) >>> 16)));
    result.integrator = word_t'(integral);
    result.deviation = sat32(integral + ((signed16(kp) * error) >>> 16));
    result.next = nominal + result.deviation;
    return result;
  endfunction

  // solve of one result from the head's 20 table words
  function automatic longint pinv_coefficient(word_t table_words[PINV_WORDS], int r, int j);
    word_t pair;
    pair = table_words[4 * r + j / 2];
    return (j % 2 == 0) ? signed16(pair[15:0]) : signed16(pair[31:16]);
  endfunction

  function automatic word_t solve_result(word_t table_words[PINV_WORDS], word_t deviation[LINES],
                                         int r);
    longint total;
    total = 0;
    for (int j = 0; j < LINES; j++) begin
      total += pinv_coefficient(table_words, r, j) * signed32(deviation[j]);
    end
    return sat32((total >>> 16) + signed32(table_words[16 + r]));
  endfunction

  // busy period of a sweep end that all heads share, every line visited
  function automatic int ring_round_trip(int heads);
    return heads - 1 + NODE_DELAY;
  endfunction

  function automatic int service_cycles(int heads);
    return REQUEST_DELAY + INJECT_CYCLES + 2 * ring_round_trip(heads) + MULTIPLIES_PER_HEAD * heads +
           MAC_LATENCY + RESULT_WRITE + STREAM_WAIT;
  endfunction

  function automatic int last_beat_cycles(int heads);
    return service_cycles(heads) + STREAM_READ;
  endfunction

  // sweeps longer than this never meet their previous update
  function automatic int update_bound(int heads);
    return service_cycles(heads) + UPDATE_MARGIN;
  endfunction

  // one head
  class head_model;
    word_t weights [LINES * OFFSETS];
    word_t nominal [LINES];
    word_t working [LINES];
    word_t next [LINES];
    word_t integrator [LINES];
    word_t sums [2][LINES][4];
    bit visited [2][LINES];
    bit bank;
    logic [7:0] line_enable;
    logic [5:0] offset_last;
    word_t offset_start;
    word_t offset_step;
    logic [7:0] overflow;
    bit overrun;
    int unsigned sweep_count;
    int unsigned bin_count;
    int unsigned ignored_bins;

    head_state_t state;
    bit stop_requested;
    bit pending;
    bit request_up;
    int line;
    int offset;
    longint dwell_sums [4];
    int dwell_bins;
    longint boundary_cycle;
    word_t expected_words [$];

    function new();
      reset();
    endfunction

    // rst_n: line state and memories keep their contents
    function void reset();
      bank = 0;
      for (int j = 0; j < LINES; j++) begin
        visited[0][j] = 0;
        visited[1][j] = 0;
      end
      line_enable = 0;
      offset_last = 0;
      offset_start = 0;
      offset_step = 0;
      overflow = 0;
      overrun = 0;
      sweep_count = 0;
      bin_count = 0;
      ignored_bins = 0;
      state = STOPPED;
      stop_requested = 0;
      pending = 0;
      request_up = 0;
      dwell_bins = 0;
      expected_words.delete();
    endfunction

    function bit running();
      return state != STOPPED;
    endfunction

    function int first_line(int from);
      for (int j = from; j < LINES; j++) begin
        if (line_enable[j]) return j;
      end
      return -1;
    endfunction

    function word_t hop_word();
      return tune_word(working[line], offset_start, offset_step, offset);
    endfunction

    function word_t hop_weights();
      return weights[OFFSETS * line + offset];
    endfunction

    function int hops_per_sweep();
      return $countones(line_enable) * (int'(offset_last) + 1);
    endfunction

    function int hop_number();
      int count;
      count = 0;
      for (int j = 0; j < line; j++) begin
        if (line_enable[j]) count += int'(offset_last) + 1;
      end
      return count + offset;
    endfunction

    function void begin_sweep();
      line = first_line(0);
      offset = 0;
      dwell_bins = 0;
      expected_words.push_back(hop_word());
    endfunction

    function bit start(longint cycle);
      if (state != STOPPED || line_enable == 0) return 0;
      for (int j = 0; j < LINES; j++) begin
        working[j] = next[j];
        visited[bank][j] = 0;
      end
      state = RUNNING;
      stop_requested = 0;
      request_up = 0;
      boundary_cycle = cycle;
      begin_sweep();
      return 1;
    endfunction

    // dwell end into the current bank
    function void close_dwell();
      for (int k = 0; k < 4; k++) begin
        longint total;
        total = visited[bank][line] ? signed32(sums[bank][line][k]) + dwell_sums[k]
                                    : dwell_sums[k];
        if (saturates(total)) overflow[line] = 1;
        sums[bank][line][k] = sat32(total);
      end
      visited[bank][line] = 1;
      dwell_bins = 0;
    endfunction

    // returns 1 when the bin ended the sweep
    function bit accept_bin(logic [7:0] count, bit last);
      bin_count++;
      for (int k = 0; k < 4; k++) begin
        longint total;
        total = (dwell_bins == 0 ? 0 : dwell_sums[k]) + bin_product(count, hop_weights(), k);
        if (saturates(total)) overflow[line] = 1;
        dwell_sums[k] = signed32(sat32(total));
      end
      dwell_bins++;
      if (!last) return 0;
      close_dwell();
      if (offset < int'(offset_last)) begin
        offset++;
        expected_words.push_back(hop_word());
        return 0;
      end
      offset = 0;
      line = first_line(line + 1);
      if (line >= 0) begin
        expected_words.push_back(hop_word());
        return 0;
      end
      return 1;
    endfunction

    // bank swap and center copy of a sweep boundary
    function void take_boundary();
      bank = !bank;
      for (int j = 0; j < LINES; j++) begin
        visited[bank][j] = 0;
        working[j] = next[j];
      end
      sweep_count++;
      pending = 1;
    endfunction

    function logic [7:0] visited_bits(bit which);
      logic [7:0] bits;
      for (int j = 0; j < LINES; j++) bits[j] = visited[which][j];
      return bits;
    endfunction

    function word_t head_status();
      return {8'h00, visited_bits(!bank), visited_bits(bank), 4'h0, state == HELD, bank,
              pending, running()};
    endfunction

    function word_t head_flags();
      return {23'h0, overrun, overflow};
    endfunction
  endclass

  // result record, with the alternative for a pseudo-inverse change in flight
  typedef struct {
    int head;
    int sweep;
    longint cycle;
    bit snapshot_bank;
    word_t deviation [LINES];
    word_t words [RECORD_WORDS];
    bit has_alternative;
    word_t alternative [RECORD_WORDS];
    longint sent_cycle;
    bit sent_alternative;
  } record_t;

  function automatic logic [127:0] record_beat(word_t words[RECORD_WORDS]);
    return {words[4], words[3], words[2], words[1]};
  endfunction

  // the engine
  class engine_model;
    int heads;
    head_model head [];
    logic [15:0] kp;
    logic [15:0] ki;
    word_t pinv [2][256];
    word_t snapshot [2][256];
    bit pinv_bank;
    bit pinv_change_pending;
    bit pinv_uncertain;
    bit snapshot_bank;
    int unsigned records_written;
    record_t records [][$];

    function new(int head_count);
      heads = head_count;
      head = new[heads];
      records = new[heads];
      for (int h = 0; h < heads; h++) head[h] = new();
      reset();
    endfunction

    function void reset();
      kp = 0;
      ki = 0;
      pinv_bank = 0;
      pinv_change_pending = 0;
      pinv_uncertain = 0;
      snapshot_bank = 0;
      records_written = 0;
      for (int h = 0; h < heads; h++) begin
        head[h].reset();
        records[h].delete();
      end
    endfunction

    function bit engine_running();
      for (int h = 0; h < heads; h++) begin
        if (head[h].running() || head[h].pending) return 1;
      end
      return 0;
    endfunction

    function void table_words(bit which, int h, output word_t words[PINV_WORDS]);
      for (int w = 0; w < PINV_WORDS; w++) words[w] = pinv[which][PINV_WORDS * h + w];
    endfunction

    function void solve_head(int h, bit which, word_t deviation[LINES], ref word_t words[RECORD_WORDS]);
      word_t table_of_head [PINV_WORDS];
      table_words(which, h, table_of_head);
      for (int r = 0; r < 4; r++) words[1 + r] = solve_result(table_of_head, deviation, r);
    endfunction

    // servo, solve and record of one head
    function void service(int h, longint cycle);
      head_model m;
      record_t record;
      word_t deviation [LINES];
      bit finished;
      m = head[h];
      finished = !m.bank;
      for (int j = 0; j < LINES; j++) begin
        servo_t result;
        result = servo_line(m.visited[finished][j], m.sums[finished][j][0], m.integrator[j],
                            m.nominal[j], m.next[j], kp, ki);
        m.integrator[j] = result.integrator;
        m.next[j] = result.next;
        deviation[j] = result.deviation;
      end
      record.head = h;
      record.sweep = m.sweep_count;
      record.cycle = cycle;
      record.snapshot_bank = snapshot_bank;
      record.deviation = deviation;
      record.sent_cycle = -1;
      record.sent_alternative = 0;
      record.words[0] = m.sweep_count;
      for (int j = 0; j < LINES; j++) record.words[5 + j] = m.next[j];
      record.words[13] = {24'h0, m.visited_bits(finished)};
      record.words[14] = 0;
      record.words[15] = 0;
      record.alternative = record.words;
      solve_head(h, pinv_bank, deviation, record.words);
      record.has_alternative = pinv_uncertain;
      if (pinv_uncertain) solve_head(h, !pinv_bank, deviation, record.alternative);
      for (int w = 0; w < RECORD_WORDS; w++) snapshot[snapshot_bank][RECORD_WORDS * h + w] = record.words[w];
      records[h].push_back(record);
      records_written++;
      m.pending = 0;
    endfunction

    // a bin at the port; returns 1 when it was accepted
    function bit bin(int h, logic [7:0] count, bit last, longint cycle);
      head_model m;
      m = head[h];
      if (m.state != RUNNING) begin
        m.ignored_bins++;
        return 0;
      end
      if (!m.accept_bin(count, last)) return 1;
      sweep_end(h, cycle);
      return 1;
    endfunction

    function void sweep_end(int h, longint cycle);
      head_model m;
      longint length;
      bit held;
      m = head[h];
      length = cycle - m.boundary_cycle;
      held = m.request_up && length < HOLD_CERTAIN_CYCLES;
      if (m.request_up && !held && length <= update_bound(heads)) begin
        $error("model: head %0d sweep of %0d cycles may or may not meet its update", h, length);
      end
      if (held) m.overrun = 1;
      m.take_boundary();
      m.request_up = 1;
      m.boundary_cycle = cycle;
      service(h, cycle);
      if (m.stop_requested) begin
        m.state = STOPPED;
        m.stop_requested = 0;
        return;
      end
      m.state = held ? HELD : RUNNING;
      m.begin_sweep();
    endfunction

    // first tuning word after a hold
    function void release_hold(int h, longint cycle);
      head[h].state = RUNNING;
      head[h].boundary_cycle = cycle;
    endfunction

    function void command(bit change_pinv, bit exchange_snapshots, bit busy);
      if (change_pinv && !pinv_change_pending) begin
        if (busy) begin
          pinv_change_pending = 1;
          pinv_uncertain = 1;
        end else begin
          pinv_bank = !pinv_bank;
        end
      end
      if (exchange_snapshots) snapshot_bank = !snapshot_bank;
    endfunction

    // records of a busy period in which a bank change was commanded may use either bank
    function void allow_either_bank(longint since);
      for (int h = 0; h < heads; h++) begin
        for (int i = 0; i < records[h].size(); i++) begin
          if (records[h][i].cycle >= since && !records[h][i].has_alternative) begin
            records[h][i].has_alternative = 1;
            records[h][i].alternative = records[h][i].words;
            solve_head(h, !pinv_bank, records[h][i].deviation, records[h][i].alternative);
          end
        end
      end
    endfunction

    // a pending change has acted once the shared unit is idle again
    function void settle_pinv();
      if (pinv_change_pending) pinv_bank = !pinv_bank;
      pinv_change_pending = 0;
      pinv_uncertain = 0;
    endfunction

    function word_t engine_status(bit busy);
      return {26'h0, 1'b0, snapshot_bank, pinv_change_pending, pinv_bank, busy,
              engine_running() || busy};
    endfunction
  endclass

endpackage
