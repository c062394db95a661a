module tracking_engine_tb;
  import tracking_model_pkg::*;

  // the design's default head count, checked against ENGINE_INFO at the start
  localparam int HEADS = 6;
  localparam int FAR = HEADS - 1;
  localparam int MIDDLE = HEADS / 2;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam int HOP_LIMIT = 6;
  localparam int START_LIMIT = 8;
  localparam int PASSTHROUGH_STAGES = 2;
  localparam int STREAM_ENTRIES = 3;

  localparam int LINE_ENABLE = 'hA00;
  localparam int OFFSET_LAST = 'hA04;
  localparam int OFFSET_START = 'hA08;
  localparam int OFFSET_STEP = 'hA0C;
  localparam int HEAD_STATUS = 'hA10;
  localparam int HEAD_FLAGS = 'hA14;
  localparam int SWEEP_COUNT = 'hA18;
  localparam int BIN_COUNT = 'hA1C;
  localparam int IGNORED_BINS = 'hA20;
  localparam int UPDATE_DONE = 'hA24;

  localparam int NOMINAL = 0;
  localparam int WORKING = 1;
  localparam int NEXT = 2;
  localparam int INTEGRATOR = 3;
  localparam int SUM0 = 4;
  localparam int SUM1 = 8;
  localparam int FINISHED_SLOPE = 12;

  localparam logic [15:0] ENGINE_INFO = 16'hF000;
  localparam logic [15:0] RUN = 16'hF004;
  localparam logic [15:0] ENGINE_STATUS = 16'hF008;
  localparam logic [15:0] COMMAND = 16'hF00C;
  localparam logic [15:0] SERVO_KP = 16'hF010;
  localparam logic [15:0] SERVO_KI = 16'hF014;
  localparam logic [15:0] RECORDS_SKIPPED = 16'hF018;
  localparam logic [15:0] RECORDS_SENT = 16'hF01C;
  localparam logic [15:0] HEAD_RUNNING = 16'hF020;
  localparam logic [15:0] HEAD_PENDING = 16'hF024;

  localparam int HOP = 0;
  localparam int START = 1;
  localparam int RELEASE = 2;

  // clocks and resets
  real period_ns = 9.615;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;

  // design
  logic [15:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [HEADS-1:0] bin_valid = 0;
  logic [HEADS-1:0] bin_last = 0;
  logic [8*HEADS-1:0] bin_count = 0;
  wire [HEADS-1:0] tune_strobe;
  wire [32*HEADS-1:0] tune_word;
  logic raw_in_valid = 0;
  logic [135:0] raw_in_data = 0;
  wire raw_out_valid;
  wire [135:0] raw_out_data;
  wire res_tvalid;
  logic res_tready = 0;
  wire [127:0] res_tdata;
  wire [3:0] res_tid;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = 0;
  wire [16:0] scan_out;

  tracking_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bin_valid(bin_valid),
    .bin_last(bin_last),
    .bin_count(bin_count),
    .tune_strobe(tune_strobe),
    .tune_word(tune_word),
    .raw_in_valid(raw_in_valid),
    .raw_in_data(raw_in_data),
    .raw_out_valid(raw_out_valid),
    .raw_out_data(raw_out_data),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tid(res_tid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  engine_model model;
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  real watchdog_us = 2000.0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // front ends
  bit feed [HEADS];
  int dwell [HEADS];
  int dwell_position [HEADS];
  int gap_permille [HEADS];
  int count_value [HEADS];
  longint hop_serial [HEADS];
  longint zero_hop [HEADS];
  bit wait_release [HEADS];
  int hold_bins [HEADS];
  int hold_bins_left [HEADS];
  bit feed_when_stopped [HEADS];
  longint offered [HEADS];
  longint sweep_end_cycle [HEADS];
  bit reset_traffic = 0;
  bit core_quiet = 1;
  int core_settle = 0;

  // tuning word checks
  // per-head queues are dynamic arrays, because Verilator loses entries
  // pushed into a fixed-size array of queues at a variable index
  longint due_cycle [][$];
  int due_kind [][$];
  bit due_reported [HEADS];
  logic [31:0] last_word [HEADS];
  bit word_known [HEADS];
  longint start_deadline [HEADS];
  longint release_cycle [HEADS];
  longint hold_start [][$];
  longint hold_end [][$];
  int worst_hop = -1;
  logic [HEADS-1:0] run_bits = 0;

  // stream checks
  int sink_ready_permille = 1000;
  int next_record [HEADS];
  int beats_seen = 0;
  longint accept_history [$];
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [127:0] previous_data = 0;
  logic [3:0] previous_tid = 0;

  // pass-through checks
  bit raw_valid_history [8];
  logic [135:0] raw_data_history [8];
  int raw_valid_permille = 700;
  int passthrough_worst = -1;
  int passthrough_beats = 0;

  // one entry a tuning word that the model expects
  function automatic void push_due(int h, longint at, int kind);
    due_cycle[h].push_back(at);
    due_kind[h].push_back(kind);
  endfunction

  function automatic logic [31:0] word_of(int h);
    return tune_word[32*h +: 32];
  endfunction

  function automatic logic [135:0] random_raw();
    return {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
  endfunction

  function automatic void clear_front_ends();
    for (int h = 0; h < HEADS; h++) begin
      feed[h] = 0;
      dwell_position[h] = 0;
      wait_release[h] = 0;
      hold_bins_left[h] = 0;
      due_cycle[h].delete();
      due_kind[h].delete();
      due_reported[h] = 0;
      word_known[h] = 0;
      start_deadline[h] = -1;
      next_record[h] = 0;
      zero_hop[h] = -1;
    end
  endfunction

  // beat against the model records of its head
  // a beat left the pending records no earlier than the beat that stood
  // STREAM_ENTRIES ahead of it on the stream
  function automatic void check_beat(int h, logic [127:0] data, longint beat_cycle);
    int found;
    bit alternative;
    longint beat_taken;
    beats_seen++;
    beat_taken = accept_history.size() < STREAM_ENTRIES ? 0 : accept_history[0];
    accept_history.push_back(beat_cycle);
    if (accept_history.size() > STREAM_ENTRIES) void'(accept_history.pop_front());
    found = -1;
    alternative = 0;
    if (h >= HEADS) begin
      fail($sformatf("beat with res_tid %0d", h));
      return;
    end
    for (int i = next_record[h]; i < model.records[h].size(); i++) begin
      if (record_beat(model.records[h][i].words) == data) begin
        found = i;
        break;
      end
      if (model.records[h][i].has_alternative &&
          record_beat(model.records[h][i].alternative) == data) begin
        found = i;
        alternative = 1;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("head %0d: beat %h is no whole record after sweep %0d", h, data,
                     next_record[h] == 0 ? 0 : model.records[h][next_record[h] - 1].sweep));
      return;
    end
    for (int i = found + 1; i < model.records[h].size(); i++) begin
      if (model.records[h][i].cycle + SERVICE_LIMIT_CYCLES < beat_taken) begin
        fail($sformatf("head %0d: beat of sweep %0d sent although sweep %0d was written at cycle %0d",
                       h, model.records[h][found].sweep, model.records[h][i].sweep,
                       model.records[h][i].cycle));
        break;
      end
    end
    model.records[h][found].sent_cycle = beat_cycle;
    model.records[h][found].sent_alternative = alternative;
    next_record[h] = found + 1;
  endfunction

  // tuning word of a head against the model
  function automatic void check_strobe(int h, longint port_cycle);
    logic [31:0] expected;
    longint due;
    int kind;
    bit reported;
    int latency;
    if (model.head[h].expected_words.size() == 0 || due_cycle[h].size() == 0) begin
      fail($sformatf("head %0d: tuning word %h with no hop", h, word_of(h)));
      return;
    end
    expected = model.head[h].expected_words.pop_front();
    due = due_cycle[h].pop_front();
    kind = due_kind[h].pop_front();
    reported = due_reported[h];
    due_reported[h] = 0;
    if (word_of(h) != expected) begin
      fail($sformatf("head %0d: tuning word %h, model %h (line %0d)", h, word_of(h), expected,
                     model.head[h].line));
    end
    latency = int'(port_cycle - due);
    case (kind)
      HOP: begin
        if (latency > worst_hop) worst_hop = latency;
        if (latency > HOP_LIMIT && !reported) begin
          fail($sformatf("head %0d: hop latency %0d cycles", h, latency));
        end
      end
      RELEASE: begin
        model.release_hold(h, port_cycle);
        wait_release[h] = 0;
        release_cycle[h] = port_cycle;
        hold_end[h].push_back(port_cycle);
      end
      START: begin
        if (start_deadline[h] >= 0 && port_cycle > start_deadline[h]) begin
          fail($sformatf("head %0d: first tuning word %0d cycles after the RUN write", h,
                         port_cycle - start_deadline[h] + START_LIMIT));
        end
        start_deadline[h] = -1;
      end
    endcase
  endfunction

  function automatic logic [7:0] bin_value(int h);
    if (hop_serial[h] == zero_hop[h]) return 0;
    if (count_value[h] >= 0) return 8'(count_value[h]);
    return 8'($urandom_range(255));
  endfunction

  // one head's bin of this cycle
  function automatic void drive_head(int h, output logic valid, output logic last,
                                     output logic [7:0] count);
    head_model m;
    int queued;
    bit accepted;
    m = model.head[h];
    valid = 0;
    last = 0;
    count = 0;
    if (!rst_n) begin
      if (reset_traffic) begin
        valid = 1;
        last = ($urandom_range(3) == 0);
        count = 8'($urandom());
      end
      return;
    end
    if (core_quiet || !feed[h]) return;
    if (wait_release[h]) begin
      if (hold_bins_left[h] == 0) return;
      hold_bins_left[h]--;
      valid = 1;
      last = ($urandom_range(1) == 0);
      count = 8'($urandom());
      void'(model.bin(h, count, last, cycle));
      return;
    end
    if (m.state == STOPPED && !feed_when_stopped[h]) return;
    if ($urandom_range(999) < gap_permille[h]) return;
    valid = 1;
    count = bin_value(h);
    last = m.state == RUNNING ? dwell_position[h] + 1 >= dwell[h] : $urandom_range(1) == 0;
    queued = m.expected_words.size();
    accepted = model.bin(h, count, last, cycle);
    if (!accepted) return;
    offered[h]++;
    dwell_position[h]++;
    if (!last) return;
    dwell_position[h] = 0;
    hop_serial[h]++;
    if (m.sweep_count != 0 && m.boundary_cycle == cycle) sweep_end_cycle[h] = cycle;
    if (m.expected_words.size() > queued) begin
      push_due(h, cycle, m.state == HELD ? RELEASE : HOP);
    end
    if (m.state == HELD) begin
      wait_release[h] = 1;
      hold_bins_left[h] = hold_bins[h];
      hold_start[h].push_back(cycle);
    end
  endfunction

  // clk domain: outputs of the last cycle, then inputs of this one
  always @(posedge clk) begin
    logic [HEADS-1:0] valid;
    logic [HEADS-1:0] last;
    logic [8*HEADS-1:0] count;
    bit ready;
    int slot;
    cycle++;

    if (!rst_n || core_settle > 0) begin
      if (!rst_n && cycle > 4 && (tune_strobe != 0 || res_tvalid || raw_out_valid)) begin
        fail("strobe or valid high while rst_n is low");
      end
    end else begin
      for (int h = 0; h < HEADS; h++) begin
        if (tune_strobe[h]) begin
          check_strobe(h, cycle - 1);
          last_word[h] = word_of(h);
          word_known[h] = 1;
        end else if (word_known[h] && word_of(h) != last_word[h]) begin
          fail($sformatf("head %0d: tune_word changed to %h without a strobe", h, word_of(h)));
          last_word[h] = word_of(h);
        end
        if (due_cycle[h].size() != 0 && due_kind[h][0] == HOP && !due_reported[h] &&
            cycle - 1 - due_cycle[h][0] > HOP_LIMIT) begin
          fail($sformatf("head %0d: no tuning word %0d cycles after bin_last", h, HOP_LIMIT));
          due_reported[h] = 1;
        end
        if (due_cycle[h].size() != 0 && due_kind[h][0] == START && start_deadline[h] >= 0 &&
            cycle - 1 > start_deadline[h] + 64) begin
          fail($sformatf("head %0d: no first tuning word after the RUN write", h));
          start_deadline[h] = -1;
        end
      end

      if (previous_valid && !previous_ready &&
          (!res_tvalid || res_tdata != previous_data || res_tid != previous_tid)) begin
        fail("result beat changed while res_tready was low");
      end
      if (res_tvalid && res_tready) check_beat(int'(res_tid), res_tdata, cycle - 1);
    end
    previous_valid = rst_n && res_tvalid;
    previous_ready = res_tready;
    previous_data = res_tdata;
    previous_tid = res_tid;

    // pass-through, checked on every beat
    if (raw_out_valid && cycle > 4) begin
      int latency;
      latency = -1;
      for (int k = 0; k < 6; k++) begin
        slot = int'((cycle - 1 - k) % 8);
        if (raw_valid_history[slot] && raw_data_history[slot] == raw_out_data) begin
          latency = k;
          break;
        end
      end
      if (latency != PASSTHROUGH_STAGES) begin
        fail($sformatf("pass-through beat %h after %0d cycles", raw_out_data, latency));
      end
      if (latency > passthrough_worst) passthrough_worst = latency;
      passthrough_beats++;
    end else if (rst_n && core_settle == 0 && raw_valid_history[int'((cycle - 3) % 8)]) begin
      fail("pass-through beat lost");
    end

    // inputs
    for (int h = 0; h < HEADS; h++) begin
      logic v;
      logic l;
      logic [7:0] c;
      drive_head(h, v, l, c);
      valid[h] = v;
      last[h] = l;
      count[8*h +: 8] = c;
    end
    bin_valid <= valid;
    bin_last <= last;
    bin_count <= count;

    slot = int'(cycle % 8);
    raw_valid_history[slot] = $urandom_range(999) < raw_valid_permille;
    raw_data_history[slot] = random_raw();
    raw_in_valid <= raw_valid_history[slot];
    raw_in_data <= raw_data_history[slot];

    ready = $urandom_range(999) < sink_ready_permille;
    res_tready <= ready;

    if (core_settle > 0) begin
      core_settle--;
      if (core_settle == 0) core_quiet = 0;
    end
  end

  // ports fall at once with rst_n
  always @(negedge rst_n) begin
    core_quiet = 1;
    #0.1;
    if (tune_strobe != 0 || res_tvalid || raw_out_valid) fail("strobe or valid did not fall with rst_n");
  end

  always @(posedge rst_n) begin
    model.reset();
    clear_front_ends();
    run_bits = 0;
    beats_seen = 0;
    core_settle = 8;
  end

  // apb master
  bit apb_reset_hit = 0;
  longint apb_setup_cycle = 0;

  always @(negedge presetn) begin
    apb_reset_hit = 1;
    apb_psel <= 0;
    apb_penable <= 0;
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready && $realtime > RESET_NS) fail("apb_pready high while presetn is low");
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error, output bit done);
    int waits;
    read_data = 0;
    error = 0;
    done = 0;
    @(posedge pclk);
    apb_reset_hit = !presetn;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_setup_cycle = cycle;
    @(posedge pclk);
    if (!apb_reset_hit) apb_penable <= 1;
    waits = 0;
    while (!apb_reset_hit) begin
      @(posedge pclk);
      if (apb_reset_hit) break;
      if (apb_pready) begin
        done = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("apb access to %h never completed", address));
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    if (done && error && read_data != 0) begin
      fail($sformatf("error response from %h with read data %h", address, read_data));
    end
  endtask

  // model mirror of an accepted host write
  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    int h;
    int offset;
    h = int'(address[15:12]);
    offset = int'(address[11:0]);
    if (h < HEADS) begin
      if (offset < 'h800) begin
        model.head[h].weights[offset / 4] = data;
      end else if (offset < 'hA00) begin
        case ((offset / 4) % 16)
          NOMINAL: model.head[h].nominal[(offset - 'h800) / 'h40] = data;
          NEXT: model.head[h].next[(offset - 'h800) / 'h40] = data;
          INTEGRATOR: model.head[h].integrator[(offset - 'h800) / 'h40] = data;
          default: ;
        endcase
      end else begin
        case (offset)
          LINE_ENABLE: model.head[h].line_enable = data[7:0];
          OFFSET_LAST: model.head[h].offset_last = data[5:0];
          OFFSET_START: model.head[h].offset_start = data;
          OFFSET_STEP: model.head[h].offset_step = data;
          HEAD_FLAGS: begin
            model.head[h].overflow &= ~data[7:0];
            if (data[8]) model.head[h].overrun = 0;
          end
          default: ;
        endcase
      end
    end else if (address >= 16'hC000 && address < 16'hC800) begin
      model.pinv[address[10]][address[9:2]] = data;
    end else if (address == SERVO_KP) begin
      model.kp = data[15:0];
    end else if (address == SERVO_KI) begin
      model.ki = data[15:0];
    end
  endfunction

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_transfer(1, address, data, 4'hF, read_data, error, done);
    if (!done || error) fail($sformatf("write of %h to %h refused", data, address));
    else apply_write(address, data);
  endtask

  task automatic host_write_refused(logic [15:0] address, logic [31:0] data, string why);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_transfer(1, address, data, 4'hF, read_data, error, done);
    if (!done || !error) fail($sformatf("write to %h accepted: %s", address, why));
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(0, address, 0, 4'h0, data, error, done);
    if (!done || error) fail($sformatf("read of %h refused", address));
  endtask

  task automatic host_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    host_read(address, data);
    if (data != expected) fail($sformatf("%s (%h) reads %h, model %h", what, address, data, expected));
  endtask

  task automatic host_read_refused(logic [15:0] address, string why);
    logic [31:0] data;
    bit error;
    bit done;
    apb_transfer(0, address, 0, 4'h0, data, error, done);
    if (!done || !error) fail($sformatf("read of %h accepted: %s", address, why));
  endtask

  // addresses
  function automatic logic [15:0] head_address(int h, int offset);
    return 16'('h1000 * h + offset);
  endfunction

  function automatic logic [15:0] weight_address(int h, int line, int offset);
    return head_address(h, 4 * (OFFSETS * line + offset));
  endfunction

  function automatic logic [15:0] line_address(int h, int line, int word);
    return head_address(h, 'h800 + 'h40 * line + 4 * word);
  endfunction

  function automatic logic [15:0] pinv_address(bit bank, int word);
    return 16'('hC000 + 'h400 * bank + 4 * word);
  endfunction

  function automatic logic [15:0] snapshot_address(bit bank, int word);
    return 16'('hC800 + 'h400 * bank + 4 * word);
  endfunction

  function automatic logic [31:0] small_random(int bits);
    return 32'($signed(32'($urandom())) >>> (32 - bits));
  endfunction

  // setup
  task automatic setup_config(int h, logic [7:0] lines, int last);
    host_write(head_address(h, LINE_ENABLE), {24'h0, lines});
    host_write(head_address(h, OFFSET_LAST), last);
    host_write(head_address(h, OFFSET_START), small_random(20));
    host_write(head_address(h, OFFSET_STEP), small_random(14));
  endtask

  task automatic setup_lines(int h);
    for (int j = 0; j < LINES; j++) begin
      logic [31:0] nominal;
      nominal = $urandom();
      host_write(line_address(h, j, NOMINAL), nominal);
      host_write(line_address(h, j, NEXT), nominal + small_random(16));
      host_write(line_address(h, j, INTEGRATOR), small_random(16));
    end
  endtask

  task automatic setup_weights(int h, logic [7:0] lines, int last);
    for (int j = 0; j < LINES; j++) begin
      if (lines[j]) begin
        for (int o = 0; o <= last; o++) host_write(weight_address(h, j, o), $urandom());
      end
    end
  endtask

  task automatic setup_pinv(bit bank, int h);
    for (int w = 0; w < PINV_WORDS; w++) begin
      host_write(pinv_address(bank, PINV_WORDS * h + w), w < 16 ? $urandom() : small_random(24));
    end
  endtask

  task automatic setup_head(int h, logic [7:0] lines, int last, int dwell_bins);
    setup_config(h, lines, last);
    setup_lines(h);
    setup_weights(h, lines, last);
    setup_pinv(model.pinv_bank, h);
    dwell[h] = dwell_bins;
  endtask

  // run control
  function automatic int cycles_to_sweep_end(int h);
    head_model m;
    m = model.head[h];
    return (m.hops_per_sweep() - m.hop_number() - 1) * dwell[h] + dwell[h] - dwell_position[h];
  endfunction

  // a stop is written well inside a sweep, so that both sides take the same boundary
  task automatic wait_stop_window(logic [HEADS-1:0] heads);
    bit close;
    do begin
      close = 0;
      for (int h = 0; h < HEADS; h++) begin
        if (heads[h] && model.head[h].state == RUNNING && cycles_to_sweep_end(h) < 200) close = 1;
      end
      if (close) wait_cycles(220);
    end while (close);
  endtask

  task automatic set_run(logic [HEADS-1:0] bits);
    logic [HEADS-1:0] started;
    started = 0;
    wait_stop_window(run_bits & ~bits);
    for (int h = 0; h < HEADS; h++) begin
      // set again before the stopping boundary, the head goes on
      if (bits[h] && !run_bits[h] && model.head[h].running()) begin
        model.head[h].stop_requested = 0;
      end else if (bits[h] && !run_bits[h]) begin
        feed[h] = 0;
        if (model.head[h].start(cycle)) begin
          started[h] = 1;
          push_due(h, cycle, START);
          start_deadline[h] = -1;
        end
      end
      if (!bits[h] && run_bits[h] && model.head[h].running()) model.head[h].stop_requested = 1;
    end
    run_bits = bits;
    host_write(RUN, {22'h0, bits});
    for (int h = 0; h < HEADS; h++) begin
      if (started[h] && due_cycle[h].size() != 0) start_deadline[h] = cycle + START_LIMIT;
    end
  endtask

  task automatic start_feeding(logic [HEADS-1:0] heads);
    bit waiting;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int h = 0; h < HEADS; h++) begin
        if (heads[h] && due_kind[h].size() != 0 && due_kind[h][0] == START) waiting = 1;
      end
    end while (waiting);
    for (int h = 0; h < HEADS; h++) begin
      if (heads[h]) begin
        feed[h] = 1;
        dwell_position[h] = 0;
      end
    end
  endtask

  task automatic start_heads(logic [HEADS-1:0] heads);
    logic [31:0] running;
    set_run(run_bits | heads);
    start_feeding(heads);
    host_read(HEAD_RUNNING, running);
    if ((running[HEADS-1:0] & heads) != heads) fail($sformatf("HEAD_RUNNING %h after starting %h", running, heads));
  endtask

  task automatic wait_sweeps(int h, int count);
    while (model.head[h].sweep_count < count) @(posedge clk);
  endtask

  task automatic wait_stopped(logic [HEADS-1:0] heads);
    bit waiting;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int h = 0; h < HEADS; h++) begin
        if (heads[h] && model.head[h].running()) waiting = 1;
      end
    end while (waiting);
  endtask

  task automatic stop_heads(logic [HEADS-1:0] heads);
    set_run(run_bits & ~heads);
    wait_stopped(heads);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic [31:0] pending;
    int polls;
    polls = 0;
    do begin
      host_read(ENGINE_STATUS, status);
      host_read(HEAD_PENDING, pending);
      polls++;
      if (polls > 200) begin
        fail("the engine never became idle");
        break;
      end
    end while (status[1] || pending != 0 || status[0] != (run_bits != 0));
    model.settle_pinv();
  endtask

  task automatic drain_stream();
    bit waiting;
    int saved;
    saved = sink_ready_permille;
    sink_ready_permille = 1000;
    for (int t = 0; t < 4000; t++) begin
      @(posedge clk);
      waiting = 0;
      for (int h = 0; h < HEADS; h++) begin
        if (next_record[h] < model.records[h].size()) waiting = 1;
      end
      if (!waiting) break;
    end
    repeat (8) @(posedge clk);
    sink_ready_permille = saved;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register checks against the model
  task automatic check_head_state(int h);
    head_model m;
    m = model.head[h];
    host_check(head_address(h, HEAD_STATUS), m.head_status(), $sformatf("head %0d HEAD_STATUS", h));
    host_check(head_address(h, HEAD_FLAGS), m.head_flags(), $sformatf("head %0d HEAD_FLAGS", h));
    host_check(head_address(h, SWEEP_COUNT), m.sweep_count, $sformatf("head %0d SWEEP_COUNT", h));
    host_check(head_address(h, BIN_COUNT), m.bin_count, $sformatf("head %0d BIN_COUNT", h));
    host_check(head_address(h, IGNORED_BINS), m.ignored_bins, $sformatf("head %0d IGNORED_BINS", h));
  endtask

  task automatic check_lines(int h);
    head_model m;
    m = model.head[h];
    for (int j = 0; j < LINES; j++) begin
      host_check(line_address(h, j, WORKING), m.working[j], $sformatf("head %0d line %0d WORKING", h, j));
      host_check(line_address(h, j, NEXT), m.next[j], $sformatf("head %0d line %0d NEXT", h, j));
      host_check(line_address(h, j, INTEGRATOR), m.integrator[j],
                 $sformatf("head %0d line %0d INTEGRATOR", h, j));
      if (m.visited[!m.bank][j]) begin
        host_check(line_address(h, j, FINISHED_SLOPE), m.sums[!m.bank][j][0],
                   $sformatf("head %0d line %0d FINISHED_SLOPE", h, j));
      end
    end
  endtask

  task automatic check_sums(int h, int j);
    head_model m;
    m = model.head[h];
    for (int b = 0; b < 2; b++) begin
      if (m.visited[b][j]) begin
        for (int k = 0; k < 4; k++) begin
          host_check(line_address(h, j, (b == 0 ? SUM0 : SUM1) + k), m.sums[b][j][k],
                     $sformatf("head %0d line %0d SUM%0d[%0d]", h, j, b, k));
        end
      end
    end
  endtask

  task automatic check_all_sums(logic [HEADS-1:0] heads);
    for (int h = 0; h < HEADS; h++) begin
      if (heads[h]) begin
        for (int j = 0; j < LINES; j++) check_sums(h, j);
      end
    end
  endtask

  task automatic check_stream_counts();
    int unsigned skipped;
    host_check(RECORDS_SENT, beats_seen, "RECORDS_SENT");
    skipped = 0;
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < model.records[h].size(); i++) begin
        if (model.records[h][i].sent_cycle < 0) skipped++;
      end
    end
    host_check(RECORDS_SKIPPED, skipped, "RECORDS_SKIPPED");
  endtask

  task automatic check_snapshot(bit bank, int h, int words);
    int latest;
    logic [31:0] data;
    bit same;
    bit same_alternative;
    latest = -1;
    for (int i = 0; i < model.records[h].size(); i++) begin
      if (model.records[h][i].snapshot_bank == bank) latest = i;
    end
    if (latest < 0) return;
    same = 1;
    same_alternative = model.records[h][latest].has_alternative;
    for (int w = 0; w < words; w++) begin
      host_read(snapshot_address(bank, RECORD_WORDS * h + w), data);
      if (data != model.records[h][latest].words[w]) begin
        same = 0;
        $display("snapshot bank %0d head %0d word %0d: %h, model %h", bank, h, w, data,
                 model.records[h][latest].words[w]);
      end
      if (data != model.records[h][latest].alternative[w]) same_alternative = 0;
    end
    if (!same && !same_alternative) begin
      fail($sformatf("snapshot bank %0d head %0d differs from the record of sweep %0d", bank, h,
                     model.records[h][latest].sweep));
    end
  endtask

  `include "tracking_engine_tests.svh"

  // watchdog
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog after %0.0f us in test %s", watchdog_us, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    model = new(HEADS);
    due_cycle = new[HEADS];
    due_kind = new[HEADS];
    hold_start = new[HEADS];
    hold_end = new[HEADS];
    clear_front_ends();
    for (int h = 0; h < HEADS; h++) begin
      dwell[h] = 8;
      gap_permille[h] = 0;
      count_value[h] = -1;
      hop_serial[h] = 0;
      hold_bins[h] = 0;
      feed_when_stopped[h] = 0;
      offered[h] = 0;
      sweep_end_cycle[h] = -1;
      release_cycle[h] = -1;
    end
    for (int k = 0; k < 8; k++) raw_valid_history[k] = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    #(RESET_NS + 13.0);
    rst_n = 1;
    presetn = 1;
    repeat (12) @(posedge pclk);

    begin
      logic [31:0] info;
      host_read(ENGINE_INFO, info);
      if (info[7:0] != HEADS) fail($sformatf("the design has %0d heads, the bench %0d", info[7:0], HEADS));
    end

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "tables": test_tables();
      "banks": test_banks();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "overrun": test_overrun();
      "stall": test_stall();
      "servo": test_servo();
      "saturation": test_saturation();
      "config_guard": test_config_guard();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    $display("test %s: %0d errors, %0d result beats, %0d pass-through beats, %0d cycles", test_name,
             errors, beats_seen, passthrough_beats, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
