  function automatic logic [HEADS-1:0] mask_of(int list[]);
    logic [HEADS-1:0] mask;
    mask = 0;
    foreach (list[i]) mask[list[i]] = 1;
    return mask;
  endfunction

  task automatic setup_heads(logic [HEADS-1:0] heads, logic [7:0] lines, int last, int dwell_bins);
    for (int h = 0; h < HEADS; h++) begin
      if (heads[h]) setup_head(h, lines, last, dwell_bins);
    end
  endtask

  task automatic set_gains(logic [15:0] kp, logic [15:0] ki);
    host_write(SERVO_KP, {16'h0, kp});
    host_write(SERVO_KI, {16'h0, ki});
  endtask

  task automatic finish_heads(logic [HEADS-1:0] heads);
    stop_heads(heads);
    wait_idle();
    drain_stream();
  endtask

  task automatic check_heads(logic [HEADS-1:0] heads, bit lines);
    for (int h = 0; h < HEADS; h++) begin
      if (heads[h]) begin
        check_head_state(h);
        if (lines) check_lines(h);
      end
    end
  endtask

  function automatic int last_sent(int h, int sweep);
    for (int i = 0; i < model.records[h].size(); i++) begin
      if (model.records[h][i].sweep == sweep) return int'(model.records[h][i].sent_cycle);
    end
    return -1;
  endfunction

  // sustained workload at the full head count
  task automatic test_workload();
    logic [HEADS-1:0] heads;
    int measured;
    longint common_end;
    longint solve_cycles;
    longint accepted;
    longint total_offered;
    logic [31:0] data;
    watchdog_us = 1500.0;
    heads = '1;
    measured = 3;
    set_gains(16'h0C35, 16'h0271);
    setup_heads(heads, 8'hFF, 3, 40);
    $display("model service time: %0d cycles at %0d heads, %0d at 11", service_cycles(HEADS), HEADS,
             service_cycles(11));

    sink_ready_permille = 400;
    start_heads(heads);
    wait_sweeps(0, measured - 1);
    wait_cycles(SERVICE_LIMIT_CYCLES + 64);
    sink_ready_permille = 1000;
    wait_sweeps(0, measured);
    common_end = sweep_end_cycle[0];
    for (int h = 1; h < HEADS; h++) begin
      if (sweep_end_cycle[h] != common_end) fail($sformatf("head %0d sweep ended apart", h));
    end
    wait_cycles(SERVICE_LIMIT_CYCLES + 64);
    sink_ready_permille = 500;
    finish_heads(heads);

    solve_cycles = -1;
    for (int h = 0; h < HEADS; h++) begin
      int sent;
      sent = last_sent(h, measured);
      if (sent < 0) fail($sformatf("head %0d: record of sweep %0d never sent", h, measured));
      else if (sent - common_end > solve_cycles) solve_cycles = sent - common_end;
    end
    if (solve_cycles > SERVICE_LIMIT_CYCLES) fail($sformatf("solve took %0d cycles", solve_cycles));

    accepted = 0;
    total_offered = 0;
    for (int h = 0; h < HEADS; h++) begin
      host_read(head_address(h, BIN_COUNT), data);
      accepted += data;
      total_offered += offered[h];
    end
    check_heads(heads, 0);
    check_lines(0);
    check_lines(HEADS - 1);
    check_stream_counts();

    $display("FIGURE solve_cycles %0d", solve_cycles);
    $display("FIGURE hop_cycles %0d", worst_hop);
    $display("FIGURE passthrough_cycles %0d", passthrough_worst);
    $display("FIGURE bin_rate_permille %0d", total_offered == 0 ? 0 : accepted * 1000 / total_offered);
  endtask

  // register map, reset values and error responses
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] queued;
    bit error;
    bit done;
    logic [15:0] refused [$];
    watchdog_us = 600.0;

    host_check(ENGINE_INFO, {16'h4D54, 8'h01, 8'(HEADS)}, "ENGINE_INFO");
    host_check(RUN, 0, "RUN after reset");
    host_check(ENGINE_STATUS, 0, "ENGINE_STATUS after reset");
    host_check(SERVO_KP, 0, "SERVO_KP after reset");
    host_check(SERVO_KI, 0, "SERVO_KI after reset");
    host_check(RECORDS_SKIPPED, 0, "RECORDS_SKIPPED after reset");
    host_check(RECORDS_SENT, 0, "RECORDS_SENT after reset");
    host_check(HEAD_RUNNING, 0, "HEAD_RUNNING after reset");
    host_check(HEAD_PENDING, 0, "HEAD_PENDING after reset");
    for (int h = 0; h < HEADS; h++) begin
      for (int offset = LINE_ENABLE; offset <= IGNORED_BINS; offset += 4) begin
        host_check(head_address(h, offset), 0, $sformatf("head %0d register %h after reset", h, offset));
      end
    end

    // read back with unused bits
    host_write(head_address(4, LINE_ENABLE), 32'hFFFF_FFFF);
    host_check(head_address(4, LINE_ENABLE), 32'h0000_00FF, "LINE_ENABLE");
    host_write(head_address(4, OFFSET_LAST), 32'hFFFF_FFFF);
    host_check(head_address(4, OFFSET_LAST), 32'h0000_003F, "OFFSET_LAST");
    host_write(head_address(4, OFFSET_START), 32'h8765_4321);
    host_check(head_address(4, OFFSET_START), 32'h8765_4321, "OFFSET_START");
    host_write(head_address(4, OFFSET_STEP), 32'hFFFF_FFF3);
    host_check(head_address(4, OFFSET_STEP), 32'hFFFF_FFF3, "OFFSET_STEP");
    host_write(SERVO_KP, 32'hFFFF_9234);
    host_check(SERVO_KP, 32'h0000_9234, "SERVO_KP");
    host_write(SERVO_KI, 32'h1234_8001);
    host_check(SERVO_KI, 32'h0000_8001, "SERVO_KI");
    host_write(head_address(4, HEAD_FLAGS), 32'hFFFF_FFFF);
    host_check(head_address(4, HEAD_FLAGS), 0, "HEAD_FLAGS written with ones");
    for (int h = 0; h < HEADS; h += HEADS - 1) begin
      for (int w = NOMINAL; w <= INTEGRATOR; w++) begin
        if (w == WORKING) continue;
        data = $urandom();
        host_write(line_address(h, 7 * (h % 2), w), data);
        host_check(line_address(h, 7 * (h % 2), w), data, "line state");
      end
      data = $urandom();
      host_write(weight_address(h, 0, 0), data);
      host_check(weight_address(h, 0, 0), data, "first weight word");
      data = $urandom();
      host_write(weight_address(h, 7, 63), data);
      host_check(weight_address(h, 7, 63), data, "last weight word");
    end
    for (int b = 0; b < 2; b++) begin
      data = $urandom();
      host_write(pinv_address(b, 0), data);
      host_check(pinv_address(b, 0), data, "first pseudo-inverse word");
      data = $urandom();
      host_write(pinv_address(b, 255), data);
      host_check(pinv_address(b, 255), data, "last pseudo-inverse word");
    end

    // RUN with no line enabled starts nothing
    host_write(head_address(4, LINE_ENABLE), 0);
    set_run('1);
    host_check(RUN, {22'h0, {HEADS{1'b1}}}, "RUN");
    wait_cycles(20);
    host_check(HEAD_RUNNING, 0, "HEAD_RUNNING with no line enabled");
    host_check(ENGINE_STATUS, 0, "ENGINE_STATUS with no line enabled");
    host_write(RUN, 32'hFFFF_FFFF);
    host_check(RUN, {22'h0, {HEADS{1'b1}}}, "RUN written with ones");
    set_run(0);

    // misaligned, unmapped and beyond HEADS
    refused = {16'hF001, 16'hF002, 16'hF007, 16'h0001, 16'h9A16, 16'hC003, 16'hCC02,
               16'hD000, 16'hE000, 16'hE7FC, 16'hF028, 16'hF02C, 16'hF0FC, 16'hFFFC,
               16'h0834, 16'h0838, 16'h083C, 16'h09F4, 16'h9A28, 16'h0A2C, 16'h0AFC, 16'h0FFC,
               head_address(HEADS, 0), head_address(HEADS, LINE_ENABLE),
               head_address(HEADS, 'h800), head_address(HEADS + 1, BIN_COUNT)};
    foreach (refused[i]) begin
      host_read_refused(refused[i], "not mapped");
      host_write_refused(refused[i], $urandom(), "not mapped");
    end

    // byte strobes
    for (int s = 0; s < 15; s += 3) begin
      apb_transfer(1, SERVO_KP, 32'h0000_1111, 4'(s), data, error, done);
      if (!done || !error) fail($sformatf("write with pstrb %h accepted", s));
    end
    host_check(SERVO_KP, 32'h0000_9234, "SERVO_KP after refused writes");
    host_write(weight_address(4, 0, 5), 32'h1234_5678);
    apb_transfer(1, weight_address(4, 0, 5), 32'h5555_5555, 4'h3, data, error, done);
    if (!done || !error) fail("weight write with pstrb 3 accepted");
    host_check(weight_address(4, 0, 5), 32'h1234_5678, "weight after a write with pstrb 3");

    // read-only, write-only and shared-unit registers
    host_read(line_address(2, 3, WORKING), queued);
    refused = {line_address(2, 3, WORKING), line_address(2, 3, SUM0), line_address(2, 3, SUM0 + 3),
               line_address(2, 3, SUM1 + 1), line_address(2, 3, FINISHED_SLOPE),
               head_address(2, HEAD_STATUS), head_address(2, SWEEP_COUNT),
               head_address(2, BIN_COUNT), head_address(2, IGNORED_BINS), ENGINE_INFO,
               ENGINE_STATUS, RECORDS_SKIPPED, RECORDS_SENT, HEAD_RUNNING, HEAD_PENDING,
               snapshot_address(0, 0), snapshot_address(1, 255), head_address(0, UPDATE_DONE),
               head_address(HEADS - 1, UPDATE_DONE)};
    foreach (refused[i]) host_write_refused(refused[i], 32'hA5A5_5A5A, "read only");
    host_check(line_address(2, 3, WORKING), queued, "WORKING after a refused write");
    host_check(head_address(2, SWEEP_COUNT), 0, "SWEEP_COUNT after a refused write");
    host_check(ENGINE_INFO, {16'h4D54, 8'h01, 8'(HEADS)}, "ENGINE_INFO after a refused write");
    host_read_refused(COMMAND, "write only");
    host_read_refused(head_address(0, UPDATE_DONE), "written by the shared unit alone");
    host_read_refused(head_address(HEADS - 1, UPDATE_DONE), "written by the shared unit alone");

    // snapshot banks and commands
    host_read_refused(snapshot_address(0, 0), "snapshot write bank");
    host_read(snapshot_address(1, 17), data);
    host_write(COMMAND, 32'h2);
    model.command(0, 1, 0);
    host_check(ENGINE_STATUS, model.engine_status(0), "ENGINE_STATUS after a snapshot exchange");
    host_read(snapshot_address(0, 0), data);
    host_read_refused(snapshot_address(1, 17), "snapshot write bank");
    host_write(COMMAND, 32'h1);
    model.command(1, 0, 0);
    host_check(ENGINE_STATUS, model.engine_status(0), "ENGINE_STATUS after a bank change");
    host_write(COMMAND, 32'h3);
    model.command(1, 1, 0);
    host_check(ENGINE_STATUS, model.engine_status(0), "ENGINE_STATUS after both commands");
    host_write(COMMAND, 32'hFFFF_FFFC);
    host_check(ENGINE_STATUS, 0, "ENGINE_STATUS after a command with no bit");
  endtask

  // weight writes against prefetches, reads during services, table loads
  // three-bin dwells over 20 offsets keep a sweep longer than a busy period
  localparam int TRAFFIC_OFFSETS = 20;

  task automatic test_tables();
    logic [HEADS-1:0] heads;
    int list [] = '{0, MIDDLE, FAR};
    logic [31:0] data;
    watchdog_us = 2000.0;
    heads = mask_of('{0, 1, MIDDLE, FAR - 1, FAR});
    set_gains(16'h1000, 16'h0400);
    setup_heads(heads, 8'hFF, 3, 36);
    start_heads(heads);

    // RUN cleared and set again before the boundary, so no head stops or starts again
    set_run(0);
    set_run(heads);

    // a write to the word of one of the next hops zeroes that dwell, whichever value it reads
    for (int n = 0; n < 30; n++) begin
      int h;
      int hops;
      longint target;
      int hop;
      int line;
      int offset;
      h = list[n % 3];
      while (zero_hop[h] >= hop_serial[h]) @(posedge clk);
      hops = model.head[h].hops_per_sweep();
      target = hop_serial[h] + (n % 2 == 0 ? 1 + $urandom_range(2) : 6 + $urandom_range(hops - 8));
      hop = int'(target % hops);
      line = -1;
      for (int j = 0; j < LINES && line < 0; j++) begin
        if (model.head[h].line_enable[j]) begin
          if (hop <= int'(model.head[h].offset_last)) line = j;
          else hop -= int'(model.head[h].offset_last) + 1;
        end
      end
      offset = hop;
      if (n % 2 == 0) zero_hop[h] = target;
      host_write(weight_address(h, line, offset), $urandom());
    end

    // reads during services, a far head just behind a near one
    for (int s = 0; s < 2; s++) begin
      wait_sweeps(0, model.head[0].sweep_count + 1);
      for (int n = 0; n < 6; n++) begin
        host_check(weight_address(0, n, 2), model.head[0].weights[OFFSETS * n + 2], "head 0 weight");
        host_check(weight_address(FAR, n, 1), model.head[FAR].weights[OFFSETS * n + 1], "far head weight");
        host_check(line_address(FAR, n, NOMINAL), model.head[FAR].nominal[n], "far head NOMINAL");
        host_check(line_address(1, n, NOMINAL), model.head[1].nominal[n], "head 1 NOMINAL");
        host_check(line_address(FAR - 1, 7 - n, WORKING), model.head[FAR - 1].working[7 - n], "WORKING");
        host_check(weight_address(MIDDLE, 7 - n, 3), model.head[MIDDLE].weights[OFFSETS * (7 - n) + 3],
                   "middle head weight");
      end
    end

    // load the other pseudo-inverse bank while running, then change banks mid-sweep
    for (int h = 0; h < HEADS; h++) begin
      if (heads[h]) setup_pinv(!model.pinv_bank, h);
    end
    wait_sweeps(0, model.head[0].sweep_count + 1);
    wait_cycles(SERVICE_LIMIT_CYCLES + 8);
    host_write(COMMAND, 32'h1);
    model.command(1, 0, 0);
    host_read(ENGINE_STATUS, data);
    if (data[2] != model.pinv_bank || data[3]) fail($sformatf("ENGINE_STATUS %h after a change while idle", data));
    wait_sweeps(0, model.head[0].sweep_count + 2);
    finish_heads(heads);
    check_heads(heads, 0);
    check_lines(0);
    check_lines(FAR);
    check_all_sums(heads);
    check_stream_counts();

    // weight accesses of every head meet a prefetch in one cycle of three
    setup_heads('1, 8'hFF, TRAFFIC_OFFSETS - 1, 3);
    start_heads('1);
    for (int n = 0; n < 8; n++) begin
      for (int h = 0; h < HEADS; h++) begin
        int line;
        int offset;
        line = $urandom_range(LINES - 1);
        offset = $urandom_range(OFFSETS - 1, TRAFFIC_OFFSETS);
        data = $urandom();
        host_write(weight_address(h, line, offset), data);
        host_check(weight_address(h, line, offset), data, $sformatf("head %0d weight written while running", h));
        line = $urandom_range(LINES - 1);
        offset = $urandom_range(TRAFFIC_OFFSETS - 1);
        host_check(weight_address(h, line, offset), model.head[h].weights[OFFSETS * line + offset],
                   $sformatf("head %0d weight in use", h));
      end
    end
    finish_heads('1);
    check_heads('1, 1);
    check_stream_counts();
  endtask

  // pseudo-inverse bank use and snapshot exchange
  task automatic test_banks();
    logic [HEADS-1:0] heads;
    logic [31:0] data;
    int sweep;
    int first_new;
    bit bank;
    watchdog_us = 1500.0;
    heads = mask_of('{0, 1, FAR - 1, FAR});
    set_gains(16'h0800, 16'h0200);
    setup_heads(heads, 8'hFF, 3, 60);
    for (int h = 0; h < HEADS; h++) begin
      if (heads[h]) setup_pinv(1, h);
    end
    start_heads(heads);

    // change while the shared unit is idle acts at once
    wait_sweeps(0, 1);
    wait_cycles(SERVICE_LIMIT_CYCLES + 8);
    host_write(COMMAND, 32'h1);
    model.command(1, 0, 0);
    host_check(ENGINE_STATUS, model.engine_status(0), "ENGINE_STATUS after a change while idle");

    // change during a service acts at a head boundary, and the commanded bank is locked
    wait_sweeps(0, 2);
    sweep = 2;
    host_write(COMMAND, 32'h1);
    model.command(1, 0, 1);
    model.allow_either_bank(sweep_end_cycle[0]);
    host_write_refused(pinv_address(!model.pinv_bank, PINV_WORDS + 1), $urandom(),
                       "bank named by a pending change");
    host_read(ENGINE_STATUS, data);
    if (data[3] && data[2] != model.pinv_bank) fail($sformatf("ENGINE_STATUS %h while a change is pending", data));
    if (!data[3] && data[2] == model.pinv_bank) fail($sformatf("ENGINE_STATUS %h: change lost", data));
    wait_cycles(SERVICE_LIMIT_CYCLES);
    model.settle_pinv();
    host_check(ENGINE_STATUS, model.engine_status(0) | 1, "ENGINE_STATUS after the change");
    drain_stream();
    first_new = HEADS;
    for (int h = HEADS - 1; h >= 0; h--) begin
      if (heads[h]) begin
        for (int i = 0; i < model.records[h].size(); i++) begin
          if (model.records[h][i].sweep == sweep) begin
            if (model.records[h][i].sent_alternative) first_new = h;
            else if (first_new < HEADS) fail($sformatf("head %0d solved with the old bank after head %0d used the new one", h, first_new));
          end
        end
      end
    end

    // stop, then a write to the bank in use during the last head's service
    set_run(0);
    wait_stopped(heads);
    wait_cycles(service_cycles(4) - 80);
    host_write_refused(pinv_address(model.pinv_bank, PINV_WORDS * FAR + 2), $urandom(), "bank in use");
    host_write(pinv_address(!model.pinv_bank, PINV_WORDS * FAR + 2), $urandom());
    wait_idle();
    drain_stream();
    check_lines(0);
    check_lines(FAR);
    host_write(pinv_address(model.pinv_bank, PINV_WORDS * FAR + 5), $urandom());

    // snapshot exchange while records are pending and the sink is stalled
    sink_ready_permille = 0;
    start_heads(heads);
    wait_sweeps(0, model.head[0].sweep_count + 1);
    wait_cycles(SERVICE_LIMIT_CYCLES + 8);
    bank = model.snapshot_bank;
    host_write(COMMAND, 32'h2);
    model.command(0, 1, 0);
    host_check(ENGINE_STATUS, model.engine_status(0), "ENGINE_STATUS after an exchange");
    check_snapshot(bank, 0, 6);
    check_snapshot(bank, FAR, 6);
    sink_ready_permille = 1000;
    wait_cycles(40);
    sink_ready_permille = 0;

    // the next record moves to the read bank, and the one after it is written over the older one
    wait_sweeps(0, model.head[0].sweep_count + 1);
    wait_cycles(SERVICE_LIMIT_CYCLES + 8);
    host_write(COMMAND, 32'h2);
    model.command(0, 1, 0);
    wait_sweeps(0, model.head[0].sweep_count + 1);
    wait_cycles(SERVICE_LIMIT_CYCLES + 8);
    bank = model.snapshot_bank;
    host_write(COMMAND, 32'h2);
    model.command(0, 1, 0);
    sink_ready_permille = 1000;
    check_snapshot(bank, 1, RECORD_WORDS);
    finish_heads(heads);
    check_heads(heads, 1);
    check_all_sums(heads);
    check_stream_counts();
  endtask

  // held sweeps of one hop, then long sweeps
  task automatic overrun_phase(logic [HEADS-1:0] heads, int short_dwell);
    logic [31:0] status;
    int held_seen;
    int first;
    longint started;
    for (int h = 0; h < HEADS; h++) begin
      hold_bins[h] = 4;
      if (heads[h]) dwell[h] = short_dwell;
    end
    first = model.head[FAR].sweep_count;
    start_heads(heads);
    started = cycle;

    // the hold shows in HEAD_STATUS only while the bench sees no release word
    held_seen = 0;
    while (model.head[FAR].sweep_count < first + 7) begin
      longint read_start;
      bit overlap;
      if (cycle > started + 8000) begin
        logic [31:0] pending;
        host_read(HEAD_PENDING, pending);
        fail($sformatf("head %0d held at sweep %0d for %0d cycles of %0d-bin sweeps, HEAD_PENDING %h, head 0 at sweep %0d",
                       FAR, model.head[FAR].sweep_count, cycle - started, short_dwell, pending, model.head[0].sweep_count));
        return;
      end
      read_start = cycle;
      host_read(head_address(FAR, HEAD_STATUS), status);
      if (status[3]) begin
        held_seen++;
        overlap = model.head[FAR].state == HELD;
        for (int i = 0; i < hold_start[FAR].size(); i++) begin
          if (hold_start[FAR][i] <= cycle && (i >= hold_end[FAR].size() || hold_end[FAR][i] >= read_start)) overlap = 1;
        end
        if (!overlap) fail("HEAD_STATUS shows a hold after its tuning word was sent");
        if (!status[1]) fail($sformatf("HEAD_STATUS %h: held without an update request", status));
      end
    end
    if (held_seen == 0) fail($sformatf("no HEAD_STATUS read saw the hold of %0d-bin sweeps", short_dwell));
    host_check(head_address(FAR, HEAD_FLAGS), model.head[FAR].head_flags(), "HEAD_FLAGS while overrunning");

    // long sweeps resume without holds
    for (int h = 0; h < HEADS; h++) dwell[h] = 700;
    wait_sweeps(FAR, model.head[FAR].sweep_count + 2);
    finish_heads(heads);
    check_heads(heads, 1);
  endtask

  // sweeps shorter than the service time
  task automatic test_overrun();
    logic [HEADS-1:0] heads;
    watchdog_us = 800.0;
    heads = '1;
    set_gains(16'h2000, 16'h0800);
    setup_heads(heads, 8'h20, 0, 8);

    // one head overrunning
    overrun_phase(mask_of('{FAR}), 8);
    host_write(head_address(FAR, HEAD_FLAGS), 32'h0000_00FF);
    host_check(head_address(FAR, HEAD_FLAGS), model.head[FAR].head_flags(), "HEAD_FLAGS after clearing others");
    host_write(head_address(FAR, HEAD_FLAGS), 32'h0000_0100);
    host_check(head_address(FAR, HEAD_FLAGS), model.head[FAR].head_flags(), "HEAD_FLAGS after clearing overrun");
    check_stream_counts();

    // dwells of the minimum length end the next sweep before its update request can rise
    overrun_phase(mask_of('{FAR}), 2);
    check_stream_counts();

    // every head overrunning
    overrun_phase(heads, 8);
    check_stream_counts();
  endtask

  // sink stalls released in each cycle of the record writes
  task automatic test_stall();
    logic [HEADS-1:0] heads;
    int offsets [$];
    int first_sent [2];
    int iterations;
    int step;
    watchdog_us = 4000.0;
    heads = mask_of('{0, FAR});
    if (!$value$plusargs("stall_step=%d", step)) step = 1;
    set_gains(16'h0900, 16'h0300);
    setup_heads(heads, 8'hFF, 3, 36);
    start_heads(heads);
    wait_sweeps(0, 1);
    wait_cycles(SERVICE_LIMIT_CYCLES);
    first_sent[0] = int'(model.records[0][0].sent_cycle - sweep_end_cycle[0]);
    first_sent[1] = int'(model.records[FAR][0].sent_cycle - sweep_end_cycle[FAR]);
    $display("first beats %0d and %0d cycles after the sweep end", first_sent[0], first_sent[1]);
    for (int k = 0; k < 2; k++) begin
      for (int r = first_sent[k] - 30; r <= first_sent[k] + 1; r += step) begin
        if (r >= 0) offsets.push_back(r);
      end
    end

    iterations = 0;
    foreach (offsets[i]) begin
      int stalled;
      stalled = 1 + i % 3;
      sink_ready_permille = 0;
      wait_sweeps(0, model.head[0].sweep_count + stalled);
      while (cycle - 1 < sweep_end_cycle[0] + offsets[i]) @(posedge clk);
      sink_ready_permille = 1000;
      wait_cycles(first_sent[1] + 40);
      iterations++;
    end
    $display("%0d stall releases", iterations);
    finish_heads(heads);
    check_heads(heads, 1);
    check_stream_counts();
  endtask

  // servo arithmetic, disabled lines and integrator saturation
  task automatic test_servo();
    logic [HEADS-1:0] heads;
    logic [31:0] held_next;
    logic [31:0] held_integrator;
    watchdog_us = 1500.0;
    heads = mask_of('{1, 2});
    set_gains(16'h3A00, 16'hF400);
    setup_heads(heads, 8'hFF, 3, 36);
    start_heads(heads);
    wait_sweeps(1, 2);

    // an update under way refuses line-state writes
    set_run(run_bits & ~mask_of('{1}));
    wait_stopped(mask_of('{1}));
    host_write_refused(line_address(1, 0, INTEGRATOR), 32'h0001_0000, "update pending");
    wait_cycles(SERVICE_LIMIT_CYCLES);
    check_lines(1);

    // line 5 disabled for three sweeps
    host_write(head_address(1, LINE_ENABLE), 32'h0000_00DF);
    held_next = model.head[1].next[5];
    held_integrator = model.head[1].integrator[5];
    start_heads(mask_of('{1}));
    wait_sweeps(1, model.head[1].sweep_count + 3);
    stop_heads(mask_of('{1}));
    wait_cycles(SERVICE_LIMIT_CYCLES);
    check_lines(1);
    host_check(line_address(1, 5, NEXT), held_next, "NEXT of a disabled line");
    host_check(line_address(1, 5, INTEGRATOR), held_integrator, "INTEGRATOR of a disabled line");

    // enabled again
    host_write(head_address(1, LINE_ENABLE), 32'h0000_00FF);
    start_heads(mask_of('{1}));
    wait_sweeps(1, model.head[1].sweep_count + 2);
    finish_heads(heads);
    check_heads(heads, 1);
    check_all_sums(heads);

    // integrator saturation both ways
    set_gains(16'h7FFF, 16'h7FFF);
    host_write(line_address(2, 0, INTEGRATOR), 32'h7FFF_0000);
    host_write(line_address(2, 1, INTEGRATOR), 32'h8001_0000);
    for (int o = 0; o < 4; o++) begin
      host_write(weight_address(2, 0, o), 32'h1020_307F);
      host_write(weight_address(2, 1, o), 32'h0102_0380);
    end
    count_value[2] = 255;
    start_heads(mask_of('{2}));
    wait_sweeps(2, model.head[2].sweep_count + 2);
    finish_heads(heads);
    check_heads(heads, 1);
    if (model.head[2].integrator[0] != 32'h7FFF_FFFF || model.head[2].integrator[1] != 32'h8000_0000) begin
      fail("the saturation case did not saturate the model's integrators");
    end
    check_stream_counts();
  endtask

  // sums at and past the longest dwell without saturation
  task automatic test_saturation();
    logic [HEADS-1:0] heads;
    int lengths [3] = '{1027, 1029, 1100};
    watchdog_us = 2500.0;
    heads = mask_of('{0, 1, 2});
    set_gains(16'h0100, 16'h0040);
    for (int h = 0; h < 3; h++) begin
      setup_config(h, 8'h08, 63);
      setup_lines(h);
      setup_pinv(model.pinv_bank, h);
      for (int o = 0; o < OFFSETS; o++) begin
        host_write(weight_address(h, 3, o), h == 2 ? 32'h7F80_7F7F : 32'h8080_7F80);
      end
      dwell[h] = lengths[h];
      count_value[h] = 255;
    end
    start_heads(heads);
    wait_cycles(200);
    set_run(0);
    wait_stopped(heads);
    wait_idle();
    drain_stream();
    check_heads(heads, 1);
    for (int h = 0; h < 3; h++) check_sums(h, 3);
    if (model.head[0].overflow != 0 || model.head[1].overflow != 8'h08 || model.head[2].overflow != 8'h08) begin
      fail("the model's overflow flags do not follow the longest dwell");
    end
    host_write(head_address(1, HEAD_FLAGS), 32'h0000_0008);
    host_check(head_address(1, HEAD_FLAGS), model.head[1].head_flags(), "HEAD_FLAGS after clearing");
    host_check(head_address(2, HEAD_FLAGS), model.head[2].head_flags(), "HEAD_FLAGS of another head");
    check_stream_counts();
  endtask

  // configuration writes of a running or pending head
  task automatic test_config_guard();
    logic [HEADS-1:0] heads;
    int guarded [] = '{LINE_ENABLE, OFFSET_LAST, OFFSET_START, OFFSET_STEP};
    watchdog_us = 1000.0;
    heads = mask_of('{3});
    set_gains(16'h0400, 16'h0100);
    setup_heads(mask_of('{3, FAR}), 8'hFF, 3, 36);
    start_heads(heads);

    wait_cycles(100);
    foreach (guarded[i]) host_write_refused(head_address(3, guarded[i]), 32'h0000_0011, "head running");
    host_write_refused(line_address(3, 2, NOMINAL), 32'h0000_0011, "head running");
    host_write_refused(line_address(3, 2, NEXT), 32'h0000_0011, "head running");
    host_write_refused(line_address(3, 2, INTEGRATOR), 32'h0000_0011, "head running");
    host_write_refused(SERVO_KP, 32'h0000_0011, "engine running");
    host_write_refused(SERVO_KI, 32'h0000_0011, "engine running");
    host_write(head_address(FAR, OFFSET_STEP), 32'h0000_0123);
    host_write(line_address(FAR, 2, NEXT), model.head[FAR].nominal[2] + 32'h40);
    host_check(head_address(3, LINE_ENABLE), model.head[3].line_enable, "LINE_ENABLE after refused write");
    host_check(head_address(3, OFFSET_LAST), model.head[3].offset_last, "OFFSET_LAST after refused write");
    host_check(head_address(3, OFFSET_START), model.head[3].offset_start, "OFFSET_START after refused write");
    host_check(head_address(3, OFFSET_STEP), model.head[3].offset_step, "OFFSET_STEP after refused write");
    host_check(SERVO_KP, model.kp, "SERVO_KP after refused write");
    host_check(SERVO_KI, model.ki, "SERVO_KI after refused write");

    // pending after the last sweep
    set_run(0);
    wait_stopped(heads);
    host_write_refused(head_address(3, LINE_ENABLE), 32'h0000_0022, "update pending");
    wait_idle();
    drain_stream();
    check_heads(heads, 1);

    // a changed line set takes effect at the next start
    host_write(head_address(3, LINE_ENABLE), 32'h0000_003C);
    host_write(head_address(3, OFFSET_LAST), 32'h0000_0005);
    setup_weights(3, 8'h3C, 5);
    dwell[3] = 44;
    start_heads(heads);
    wait_sweeps(3, model.head[3].sweep_count + 2);
    finish_heads(heads);
    check_heads(heads, 1);
    check_all_sums(heads);
    check_stream_counts();
  endtask

  task automatic judge_write(logic [15:0] address, int h, int word, logic [31:0] old_value,
                             logic [31:0] new_value, bit done, bit error, bit error_means_none,
                             string what);
    logic [31:0] data;
    host_read(address, data);
    if (data != old_value && data != new_value) begin
      fail($sformatf("%s: word %h is neither old %h nor new %h", what, data, old_value, new_value));
    end
    if (done && !error && data != new_value) fail($sformatf("%s: OKAY write without effect", what));
    if (done && error && error_means_none && data != old_value) begin
      fail($sformatf("%s: error response with effect", what));
    end
    model.head[h].weights[word] = data;
  endtask

  task automatic measure_transfer(logic [15:0] address, output int write_cycles, output int read_cycles);
    longint started;
    logic [31:0] data;
    started = cycle;
    host_write(address, $urandom());
    write_cycles = int'(cycle - started);
    started = cycle;
    host_read(address, data);
    read_cycles = int'(cycle - started);
    $display("a write to %h takes %0d cycles, a read %0d", address, write_cycles, read_cycles);
  endtask

  // core reset alone
  task automatic test_reset_core();
    logic [15:0] target;
    logic [15:0] after_target;
    int word;
    int after_word;
    int lengths [2];
    watchdog_us = 2500.0;
    word = OFFSETS * 7 + 61;
    after_word = OFFSETS * 6 + 62;
    target = weight_address(FAR, 7, 61);
    after_target = weight_address(FAR, 6, 62);
    setup_heads(mask_of('{FAR}), 8'h0F, 3, 40);
    host_write(target, $urandom());
    host_write(after_target, $urandom());
    measure_transfer(target, lengths[0], lengths[1]);
    sink_ready_permille = 600;

    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step <= lengths[kind] + 2; step++) begin
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] data;
        bit done;
        bit error;
        realtime reset_time;
        realtime end_time;
        setup_config(FAR, 8'h0F, 3);
        start_heads(mask_of('{FAR}));
        wait_cycles($urandom_range(40));
        old_value = model.head[FAR].weights[word];
        value = $urandom();
        fork
          begin
            apb_transfer(kind == 0, target, value, 4'hF, data, error, done);
            end_time = $realtime;
          end
          begin
            @(posedge pclk);
            #(step * period_ns + 1.0);
            reset_time = $realtime;
            reset_traffic = 1;
            rst_n = 0;
            #(RESET_NS);
            rst_n = 1;
            reset_traffic = 0;
          end
        join

        // access in the first cycle after the reset
        begin
          logic [31:0] after_old;
          logic [31:0] after_new;
          logic [31:0] after_data;
          bit after_done;
          bit after_error;
          after_old = model.head[FAR].weights[after_word];
          after_new = $urandom();
          apb_transfer(1, after_target, after_new, 4'hF, after_data, after_error, after_done);
          if (!after_done) fail("first write after rst_n never completed");
          repeat (4) @(posedge pclk);
          judge_write(after_target, FAR, after_word, after_old, after_new, after_done, after_error, 1,
                      "first write after rst_n");
        end

        if (kind == 0) begin
          judge_write(target, FAR, word, old_value, value, done, error, 0, $sformatf("write cut at step %0d", step));
        end else if (done && !error && data != old_value) begin
          fail($sformatf("read cut at step %0d: OKAY with %h, word holds %h", step, data, old_value));
        end
        if (done && !error && end_time - reset_time > 5 * PCLK_PERIOD_NS) begin
          fail($sformatf("access cut at step %0d completed OKAY while the core was in reset", step));
        end
        if (step % 8 == 0) begin
          host_check(head_address(FAR, IGNORED_BINS), 0, "IGNORED_BINS after bins during reset");
          host_check(head_address(FAR, BIN_COUNT), 0, "BIN_COUNT after reset");
          host_check(RUN, 0, "RUN after reset");
        end
      end
    end

    // normal operation afterwards
    setup_config(FAR, 8'h0F, 3);
    dwell[FAR] = 72;
    sink_ready_permille = 1000;
    start_heads(mask_of('{FAR}));
    wait_sweeps(FAR, 2);
    finish_heads(mask_of('{FAR}));
    check_heads(mask_of('{FAR}), 1);
    check_stream_counts();
  endtask

  // apb reset alone, with the core running on
  task automatic test_reset_apb();
    logic [HEADS-1:0] heads;
    logic [15:0] target;
    int word;
    int lengths [2];
    watchdog_us = 2500.0;
    heads = mask_of('{0, 1, FAR - 1, FAR});
    word = OFFSETS * 7 + 50;
    target = weight_address(FAR, 7, 50);
    set_gains(16'h0700, 16'h0100);
    setup_heads(heads, 8'hFF, 3, 36);
    host_write(target, $urandom());
    measure_transfer(target, lengths[0], lengths[1]);
    start_heads(heads);

    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step <= lengths[kind] + 2; step++) begin
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] data;
        bit done;
        bit error;
        int own;

        // on some steps the far read waits behind a service
        if (step % 6 == 0) begin
          longint seen;
          seen = sweep_end_cycle[0];
          while (sweep_end_cycle[0] == seen) @(posedge clk);
        end
        old_value = model.head[FAR].weights[word];
        value = $urandom();
        fork
          apb_transfer(kind == 0, target, value, 4'hF, data, error, done);
          begin
            @(posedge pclk);
            #(step * period_ns + 1.0);
            presetn = 0;
            #(RESET_NS);
            presetn = 1;
          end
        join
        if (done && !error && kind == 1 && data != old_value) begin
          fail($sformatf("read queued presetn at step %0d: OKAY with %h, word holds %h", step, data, old_value));
        end
        if (done && error) fail($sformatf("access at step %0d refused", step));

        // a read in the first cycle after presetn gets its own data
        own = $urandom_range(3);
        host_check(weight_address(0, own, 1), model.head[0].weights[OFFSETS * own + 1],
                   $sformatf("first read after presetn at step %0d", step));
        if (kind == 0) begin
          judge_write(target, FAR, word, old_value, value, done, error, 0,
                      $sformatf("write cut by presetn at step %0d", step));
        end
      end
    end

    wait_sweeps(0, model.head[0].sweep_count + 1);
    finish_heads(heads);
    check_heads(heads, 1);
    check_stream_counts();
  endtask

  // both resets, together and staggered
  task automatic test_reset_both();
    logic [15:0] target;
    int word;
    int lengths [2];
    int staggers [3] = '{0, 9, -9};
    watchdog_us = 2500.0;
    word = OFFSETS * 7 + 33;
    target = weight_address(FAR, 7, 33);
    setup_heads(mask_of('{FAR}), 8'h0F, 3, 40);
    host_write(target, $urandom());
    measure_transfer(target, lengths[0], lengths[1]);
    sink_ready_permille = 700;

    foreach (staggers[s]) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step <= lengths[kind] + 2; step += (s == 0 ? 1 : 3)) begin
          logic [31:0] old_value;
          logic [31:0] value;
          logic [31:0] data;
          bit done;
          bit error;
          realtime reset_time;
          setup_config(FAR, 8'h0F, 3);
          start_heads(mask_of('{FAR}));
          wait_cycles($urandom_range(30));
          old_value = model.head[FAR].weights[word];
          value = $urandom();
          fork
            apb_transfer(kind == 0, target, value, 4'hF, data, error, done);
            begin
              @(posedge pclk);
              #(step * period_ns + 1.0);
              reset_time = $realtime;
              fork
                begin
                  if (staggers[s] < 0) #(-staggers[s] * period_ns);
                  reset_traffic = 1;
                  rst_n = 0;
                  #(RESET_NS);
                  rst_n = 1;
                  reset_traffic = 0;
                end
                begin
                  if (staggers[s] > 0) #(staggers[s] * period_ns);
                  presetn = 0;
                  #(RESET_NS);
                  presetn = 1;
                end
              join
            end
          join
          repeat (4) @(posedge pclk);
          if (kind == 0) begin
            judge_write(target, FAR, word, old_value, value, done, error, 0,
                        $sformatf("write cut by both resets at step %0d, stagger %0d", step, staggers[s]));
          end else if (done && !error && data != old_value) begin
            fail($sformatf("read cut at step %0d: OKAY with %h, word holds %h", step, data, old_value));
          end
        end
      end
    end

    // normal operation afterwards
    setup_config(FAR, 8'h0F, 3);
    dwell[FAR] = 72;
    sink_ready_permille = 1000;
    start_heads(mask_of('{FAR}));
    wait_sweeps(FAR, 2);
    finish_heads(mask_of('{FAR}));
    check_heads(mask_of('{FAR}), 1);
    check_stream_counts();
  endtask
