diff --git a/model/tracking_model_pkg.sv b/model/tracking_model_pkg.sv
index f673673..6347d9d 100644
--- a/model/tracking_model_pkg.sv
+++ b/model/tracking_model_pkg.sv
@@ -6,6 +6,8 @@ package tracking_model_pkg;
   localparam int MULTIPLIES_PER_HEAD = 48;
   localparam int RECORD_WORDS = 16;
   localparam int PINV_WORDS = 20;
+  localparam logic [15:0] ENGINE_ID = 16'h4D54;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // busy period steps after the sweep end, besides the round trips and multiplies
   localparam int REQUEST_DELAY = 5;
@@ -60,19 +62,32 @@ package tracking_model_pkg;
     return working + start + word_t'(index) * step;
   endfunction
 
+  // integrator limit, SERVO_ILIMIT: [31] enable, [30:0] the limit L
+  function automatic longint clamp_integral(longint value, word_t ilimit);
+    longint limit;
+    if (!ilimit[31]) return value;
+    limit = longint'(ilimit[30:0]);
+    if (value > limit) return limit;
+    if (value < -limit) return -limit;
+    return value;
+  endfunction
+
   // pi servo of one line
   typedef struct {
     word_t integrator;
     word_t next;
     word_t deviation;
+    bit limited;
   } servo_t;
 
   function automatic servo_t servo_line(bit visited, word_t slope_sum, word_t integrator,
                                         word_t nominal, word_t next, logic [15:0] kp,
-                                        logic [15:0] ki);
+                                        logic [15:0] ki, word_t ilimit);
     servo_t result;
     longint error;
     longint integral;
+    longint clamped;
+    result.limited = 0;
     if (!visited) begin
       result.integrator = integrator;
       result.next = next;
@@ -81,6 +96,9 @@ package tracking_model_pkg;
     end
     error = signed32(slope_sum);
     integral = signed32(sat32(signed32(integrator) + ((signed16(ki) * error) >>> 16)));
+    clamped = clamp_integral(integral, ilimit);
+    result.limited = clamped != integral;
+    integral = clamped;
     result.integrator = word_t'(integral);
     result.deviation = sat32(integral + ((signed16(kp) * error) >>> 16));
     result.next = nominal + result.deviation;
@@ -325,6 +343,8 @@ package tracking_model_pkg;
     head_model head [];
     logic [15:0] kp;
     logic [15:0] ki;
+    word_t ilimit;
+    bit integrator_limited;
     word_t pinv [2][256];
     word_t snapshot [2][256];
     bit pinv_bank;
@@ -345,6 +365,8 @@ package tracking_model_pkg;
     function void reset();
       kp = 0;
       ki = 0;
+      ilimit = 0;
+      integrator_limited = 0;
       pinv_bank = 0;
       pinv_change_pending = 0;
       pinv_uncertain = 0;
@@ -384,7 +406,8 @@ package tracking_model_pkg;
       for (int j = 0; j < LINES; j++) begin
         servo_t result;
         result = servo_line(m.visited[finished][j], m.sums[finished][j][0], m.integrator[j],
-                            m.nominal[j], m.next[j], kp, ki);
+                            m.nominal[j], m.next[j], kp, ki, ilimit);
+        if (result.limited) integrator_limited = 1;
         m.integrator[j] = result.integrator;
         m.next[j] = result.next;
         deviation[j] = result.deviation;
@@ -486,6 +509,14 @@ package tracking_model_pkg;
       pinv_uncertain = 0;
     endfunction
 
+    function word_t engine_info();
+      return {ENGINE_ID, REVISION, 8'(heads)};
+    endfunction
+
+    function word_t engine_flags();
+      return {31'h0, integrator_limited};
+    endfunction
+
     function word_t engine_status(bit busy);
       return {26'h0, 1'b0, snapshot_bank, pinv_change_pending, pinv_bank, busy,
               engine_running() || busy};
diff --git a/tb/tracking_engine_assertions.sv b/tb/tracking_engine_assertions.sv
index 2f308d1..bf128f1 100644
--- a/tb/tracking_engine_assertions.sv
+++ b/tb/tracking_engine_assertions.sv
@@ -59,6 +59,31 @@ module weight_ram_assertions (
 
 endmodule
 
+module control_registers_assertions (
+  input logic clk,
+  input logic core_reset_n,
+  input logic flag_set,
+  input logic flag_clear,
+  input logic flag
+);
+
+  logic set_and_clear = 1'b0;
+
+  // a clamp and a clearing write in one cycle leave the flag set
+  always @(posedge clk) begin
+    if (core_reset_n) begin
+      if (set_and_clear) begin
+        assert (flag)
+          else $error("ENGINE_FLAGS[0] cleared by a write in the cycle in which a clamp set it");
+      end
+      set_and_clear <= flag_set && flag_clear;
+    end else begin
+      set_and_clear <= 1'b0;
+    end
+  end
+
+endmodule
+
 module assertion_plants (
   input logic clk,
   input logic rst_n
@@ -109,6 +134,19 @@ module assertion_plants (
         release dut.head[0].unit.weights.chain_request;
         release dut.head[0].unit.weights.chain_write;
       end
+      "flag_clear_wins": begin
+        // the flag is then cleared by hand, as a design in which the write wins would leave it
+        repeat (100) @(negedge clk);
+        force dut.registers.integrator_limited = 1'b1;
+        force dut.registers.flag_clear = 1'b1;
+        @(negedge clk);
+        force dut.registers.integrator_limited = 1'b0;
+        force dut.registers.flag_clear = 1'b0;
+        dut.registers.engine_flag_limited = 1'b0;
+        @(negedge clk);
+        release dut.registers.integrator_limited;
+        release dut.registers.flag_clear;
+      end
       default: $error("no plant named '%s'", plant);
     endcase
   end
@@ -136,6 +174,14 @@ bind weight_ram weight_ram_assertions ram_assertions (
   .chain_request (chain_request)
 );
 
+bind control_registers control_registers_assertions registers_assertions (
+  .clk          (clk),
+  .core_reset_n (core_reset_n),
+  .flag_set     (integrator_limited),
+  .flag_clear   (flag_clear),
+  .flag         (engine_flag_limited)
+);
+
 bind tracking_engine_tb assertion_plants plants (
   .clk   (clk),
   .rst_n (rst_n)
diff --git a/tb/tracking_engine_tb.sv b/tb/tracking_engine_tb.sv
index 021fbec..0fc12dc 100644
--- a/tb/tracking_engine_tb.sv
+++ b/tb/tracking_engine_tb.sv
@@ -41,6 +41,8 @@ module tracking_engine_tb;
   localparam logic [15:0] RECORDS_SENT = 16'hF01C;
   localparam logic [15:0] HEAD_RUNNING = 16'hF020;
   localparam logic [15:0] HEAD_PENDING = 16'hF024;
+  localparam logic [15:0] SERVO_ILIMIT = 16'hF028;
+  localparam logic [15:0] ENGINE_FLAGS = 16'hF02C;
 
   localparam int HOP = 0;
   localparam int START = 1;
@@ -121,9 +123,13 @@ module tracking_engine_tb;
     .scan_out(scan_out)
   );
 
+  typedef string string_queue_t [$];
+
   // bench state
   engine_model model;
+  string test_list = "";
   string test_name = "";
+  realtime test_start = 0;
   int errors = 0;
   longint cycle = 0;
   real watchdog_us = 2000.0;
@@ -562,6 +568,10 @@ module tracking_engine_tb;
       model.kp = data[15:0];
     end else if (address == SERVO_KI) begin
       model.ki = data[15:0];
+    end else if (address == SERVO_ILIMIT) begin
+      model.ilimit = data;
+    end else if (address == ENGINE_FLAGS) begin
+      if (data[0]) model.integrator_limited = 0;
     end
   endfunction
 
@@ -881,12 +891,56 @@ module tracking_engine_tb;
     end
   endtask
 
+  function automatic void bench_defaults();
+    for (int h = 0; h < HEADS; h++) begin
+      dwell[h] = 8;
+      gap_permille[h] = 0;
+      count_value[h] = -1;
+      hop_serial[h] = 0;
+      hold_bins[h] = 0;
+      feed_when_stopped[h] = 0;
+      offered[h] = 0;
+      sweep_end_cycle[h] = -1;
+      release_cycle[h] = -1;
+      hold_start[h].delete();
+      hold_end[h].delete();
+    end
+    sink_ready_permille = 1000;
+    raw_valid_permille = 700;
+  endfunction
+
+  function automatic string_queue_t split_list(string list);
+    string_queue_t names;
+    int from;
+    from = 0;
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k == list.len() || list[k] == ",") begin
+        if (k > from) names.push_back(list.substr(from, k - 1));
+        from = k + 1;
+      end
+    end
+    return names;
+  endfunction
+
+  // a run may chain tests with commas, and each one after the first starts from both resets
+  task automatic restart();
+    repeat (2) @(posedge pclk);
+    #1.0;
+    rst_n = 0;
+    presetn = 0;
+    #(RESET_NS);
+    bench_defaults();
+    rst_n = 1;
+    presetn = 1;
+    repeat (12) @(posedge pclk);
+  endtask
+
   `include "tracking_engine_tests.svh"
 
   // watchdog
   initial begin
     #1;
-    while ($realtime < watchdog_us * 1000.0) #1000;
+    while ($realtime < test_start + watchdog_us * 1000.0) #1000;
     fail($sformatf("watchdog after %0.0f us in test %s", watchdog_us, test_name));
     $display("BENCH FAIL");
     $finish;
@@ -894,26 +948,18 @@ module tracking_engine_tb;
 
   initial begin
     int seed;
+    string tests [$];
     model = new(HEADS);
     due_cycle = new[HEADS];
     due_kind = new[HEADS];
     hold_start = new[HEADS];
     hold_end = new[HEADS];
     clear_front_ends();
-    for (int h = 0; h < HEADS; h++) begin
-      dwell[h] = 8;
-      gap_permille[h] = 0;
-      count_value[h] = -1;
-      hop_serial[h] = 0;
-      hold_bins[h] = 0;
-      feed_when_stopped[h] = 0;
-      offered[h] = 0;
-      sweep_end_cycle[h] = -1;
-      release_cycle[h] = -1;
-    end
+    bench_defaults();
     for (int k = 0; k < 8; k++) raw_valid_history[k] = 0;
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
+    tests = split_list(test_list);
 
     #(RESET_NS + 13.0);
     rst_n = 1;
@@ -926,23 +972,33 @@ module tracking_engine_tb;
       if (info[7:0] != HEADS) fail($sformatf("the design has %0d heads, the bench %0d", info[7:0], HEADS));
     end
 
-    case (test_name)
-      "workload": test_workload();
-      "registers": test_registers();
-      "tables": test_tables();
-      "banks": test_banks();
-      "reset_core": test_reset_core();
-      "reset_apb": test_reset_apb();
-      "reset_both": test_reset_both();
-      "overrun": test_overrun();
-      "stall": test_stall();
-      "servo": test_servo();
-      "saturation": test_saturation();
-      "config_guard": test_config_guard();
-      default: fail($sformatf("no test named %s", test_name));
-    endcase
-
-    $display("test %s: %0d errors, %0d result beats, %0d pass-through beats, %0d cycles", test_name,
+    foreach (tests[i]) begin
+      if (i > 0) restart();
+      test_name = tests[i];
+      test_start = $realtime;
+      case (test_name)
+        "workload": test_workload();
+        "registers": test_registers();
+        "tables": test_tables();
+        "banks": test_banks();
+        "reset_core": test_reset_core();
+        "reset_apb": test_reset_apb();
+        "reset_both": test_reset_both();
+        "overrun": test_overrun();
+        "stall": test_stall();
+        "servo": test_servo();
+        "saturation": test_saturation();
+        "config_guard": test_config_guard();
+        "ilimit_boundary": test_ilimit_boundary();
+        "ilimit_enable": test_ilimit_enable();
+        "ilimit_guard": test_ilimit_guard();
+        "ilimit_reset_core": test_ilimit_reset_core();
+        "ilimit_reset_apb": test_ilimit_reset_apb();
+        default: fail($sformatf("no test named %s", test_name));
+      endcase
+    end
+
+    $display("test %s: %0d errors, %0d result beats, %0d pass-through beats, %0d cycles", test_list,
              errors, beats_seen, passthrough_beats, cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
diff --git a/tb/tracking_engine_tests.svh b/tb/tracking_engine_tests.svh
index 2f99cf8..35803e0 100644
--- a/tb/tracking_engine_tests.svh
+++ b/tb/tracking_engine_tests.svh
@@ -105,7 +105,7 @@
     logic [15:0] refused [$];
     watchdog_us = 600.0;
 
-    host_check(ENGINE_INFO, {16'h4D54, 8'h01, 8'(HEADS)}, "ENGINE_INFO");
+    host_check(ENGINE_INFO, {16'h4D54, 8'h02, 8'(HEADS)}, "ENGINE_INFO");
     host_check(RUN, 0, "RUN after reset");
     host_check(ENGINE_STATUS, 0, "ENGINE_STATUS after reset");
     host_check(SERVO_KP, 0, "SERVO_KP after reset");
@@ -171,7 +171,7 @@
 
     // misaligned, unmapped and beyond HEADS
     refused = {16'hF001, 16'hF002, 16'hF007, 16'h0001, 16'h9A16, 16'hC003, 16'hCC02,
-               16'hD000, 16'hE000, 16'hE7FC, 16'hF028, 16'hF02C, 16'hF0FC, 16'hFFFC,
+               16'hD000, 16'hE000, 16'hE7FC, 16'hF030, 16'hF034, 16'hF0FC, 16'hFFFC,
                16'h0834, 16'h0838, 16'h083C, 16'h09F4, 16'h9A28, 16'h0A2C, 16'h0AFC, 16'h0FFC,
                head_address(HEADS, 0), head_address(HEADS, LINE_ENABLE),
                head_address(HEADS, 'h800), head_address(HEADS + 1, BIN_COUNT)};
@@ -203,7 +203,7 @@
     foreach (refused[i]) host_write_refused(refused[i], 32'hA5A5_5A5A, "read only");
     host_check(line_address(2, 3, WORKING), queued, "WORKING after a refused write");
     host_check(head_address(2, SWEEP_COUNT), 0, "SWEEP_COUNT after a refused write");
-    host_check(ENGINE_INFO, {16'h4D54, 8'h01, 8'(HEADS)}, "ENGINE_INFO after a refused write");
+    host_check(ENGINE_INFO, {16'h4D54, 8'h02, 8'(HEADS)}, "ENGINE_INFO after a refused write");
     host_read_refused(COMMAND, "write only");
     host_read_refused(head_address(0, UPDATE_DONE), "written by the shared unit alone");
     host_read_refused(head_address(HEADS - 1, UPDATE_DONE), "written by the shared unit alone");
@@ -929,3 +929,563 @@
     check_heads(mask_of('{FAR}), 1);
     check_stream_counts();
   endtask
+
+  // integrator limit
+  // sixteen offsets of 32 one-count bins give a slope sum of 512 times the slope weight, so these
+  // gains make (KI x e) >>> 16 the weight s and (KP x e) >>> 16 twice s
+  localparam logic [15:0] LIMIT_KP = 16'h0100;
+  localparam logic [15:0] LIMIT_KI = 16'h0080;
+  localparam logic [31:0] LIMIT_ENABLE = 32'h8000_0000;
+  localparam logic [31:0] MOST = 32'h7FFF_FFFF;
+  localparam logic [31:0] LEAST = 32'h8000_0000;
+
+  task automatic setup_slopes(int h, int slopes[LINES]);
+    setup_config(h, 8'hFF, 15);
+    setup_lines(h);
+    setup_pinv(model.pinv_bank, h);
+    for (int j = 0; j < LINES; j++) begin
+      for (int o = 0; o < 16; o++) begin
+        host_write(weight_address(h, j, o), {24'($urandom()), 8'(slopes[j])});
+      end
+    end
+    dwell[h] = 32;
+    count_value[h] = 1;
+  endtask
+
+  task automatic one_sweep(int h);
+    start_heads(mask_of('{h}));
+    stop_heads(mask_of('{h}));
+    wait_idle();
+    drain_stream();
+  endtask
+
+  // both the model and the design against a hand-computed line
+  task automatic expect_line(int h, int j, logic [31:0] integrator, logic [31:0] deviation, string what);
+    logic [31:0] next;
+    next = model.head[h].nominal[j] + deviation;
+    if (model.head[h].integrator[j] != integrator || model.head[h].next[j] != next) begin
+      fail($sformatf("%s: model gives INTEGRATOR %h NEXT %h, by hand %h %h", what, model.head[h].integrator[j],
+                     model.head[h].next[j], integrator, next));
+    end
+    host_check(line_address(h, j, INTEGRATOR), integrator, $sformatf("%s INTEGRATOR", what));
+    host_check(line_address(h, j, NEXT), next, $sformatf("%s NEXT", what));
+  endtask
+
+  // reset values compared with unknown bits counting as a miss
+  task automatic check_reset_value(logic [15:0] address, string what);
+    logic [31:0] data;
+    host_read(address, data);
+    if (data !== 32'h0) fail($sformatf("%s (%h) reads %h after reset", what, address, data));
+  endtask
+
+  task automatic expect_flag(bit limited, string what);
+    if (model.integrator_limited != limited) fail($sformatf("%s: model flag %0d, by hand %0d", what,
+                                                            model.integrator_limited, limited));
+    host_check(ENGINE_FLAGS, {31'h0, limited}, $sformatf("ENGINE_FLAGS %s", what));
+  endtask
+
+  task automatic check_latest_record(int h);
+    bit bank;
+    bank = model.snapshot_bank;
+    host_write(COMMAND, 32'h2);
+    model.command(0, 1, 0);
+    check_snapshot(bank, h, RECORD_WORDS);
+  endtask
+
+  task automatic set_integrators(int h, logic [31:0] values[LINES]);
+    for (int j = 0; j < LINES; j++) host_write(line_address(h, j, INTEGRATOR), values[j]);
+  endtask
+
+  task automatic clear_flag();
+    host_write(ENGINE_FLAGS, 32'h0000_0001);
+    host_check(ENGINE_FLAGS, 0, "ENGINE_FLAGS after clearing");
+  endtask
+
+  // clamp at and around +L and -L, L = 0 and L = 2^31 - 1, enable clear, lines not visited
+  task automatic test_ilimit_boundary();
+    int h;
+    int slopes [LINES] = '{6, -6, 3, -3, 1, -1, 5, -5};
+    logic [31:0] limit;
+    logic [31:0] held [LINES];
+    watchdog_us = 1500.0;
+    h = MIDDLE;
+    limit = 32'h0012_3456;
+    set_gains(LIMIT_KP, LIMIT_KI);
+    setup_slopes(h, slopes);
+
+    // inside and at the limits, with two lines beyond it left out of the sweep
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE | limit);
+    host_check(SERVO_ILIMIT, LIMIT_ENABLE | limit, "SERVO_ILIMIT");
+    host_write(head_address(h, LINE_ENABLE), 32'h0000_000F);
+    set_integrators(h, '{limit - 7, -limit + 7, limit - 3, -limit + 3, 0, 0, limit + 77, LEAST});
+    for (int j = 0; j < LINES; j++) held[j] = model.head[h].next[j];
+    one_sweep(h);
+    expect_line(h, 0, limit - 1, limit + 11, "just inside +L");
+    expect_line(h, 1, -limit + 1, -limit - 11, "just inside -L");
+    expect_line(h, 2, limit, limit + 6, "at +L");
+    expect_line(h, 3, -limit, -limit - 6, "at -L");
+    expect_flag(0, "with no value beyond L");
+    for (int j = 6; j < 8; j++) begin
+      host_check(line_address(h, j, INTEGRATOR), model.head[h].integrator[j], "INTEGRATOR of a line not visited");
+      host_check(line_address(h, j, NEXT), held[j], "NEXT of a line not visited");
+    end
+    if (model.head[h].integrator[6] != limit + 77 || model.head[h].integrator[7] != LEAST) begin
+      fail("model: a line not visited was clamped");
+    end
+    check_lines(h);
+    check_latest_record(h);
+
+    // just outside, and host values far beyond L, which the write leaves as they are
+    set_integrators(h, '{limit - 5, -limit + 5, 32'h4000_0000, 32'hC000_0000, 0, 0, limit + 77, LEAST});
+    host_check(line_address(h, 2, INTEGRATOR), 32'h4000_0000, "INTEGRATOR written beyond L");
+    host_check(line_address(h, 3, INTEGRATOR), 32'hC000_0000, "INTEGRATOR written beyond -L");
+    one_sweep(h);
+    expect_line(h, 0, limit, limit + 12, "just outside +L");
+    expect_line(h, 1, -limit, -limit - 12, "just outside -L");
+    expect_line(h, 2, limit, limit + 6, "far beyond +L");
+    expect_line(h, 3, -limit, -limit - 6, "far beyond -L");
+    expect_flag(1, "after values beyond L");
+    host_check(line_address(h, 6, INTEGRATOR), limit + 77, "INTEGRATOR of a line not visited");
+    check_lines(h);
+    check_latest_record(h);
+    clear_flag();
+
+    // enable clear leaves the servo unlimited, whatever L holds
+    host_write(SERVO_ILIMIT, limit);
+    host_write(head_address(h, LINE_ENABLE), 32'h0000_003F);
+    set_integrators(h, '{limit - 5, -limit + 5, 32'h4000_0000, 32'hC000_0000, MOST, LEAST, limit + 77, LEAST});
+    one_sweep(h);
+    expect_line(h, 0, limit + 1, limit + 13, "enable clear beyond +L");
+    expect_line(h, 1, -limit - 1, -limit - 13, "enable clear beyond -L");
+    expect_line(h, 2, 32'h4000_0003, 32'h4000_0009, "enable clear far beyond +L");
+    expect_line(h, 3, 32'hC000_0000 - 3, 32'hC000_0000 - 9, "enable clear far beyond -L");
+    expect_line(h, 4, MOST, MOST, "enable clear, saturated high");
+    expect_line(h, 5, LEAST, LEAST, "enable clear, saturated low");
+    expect_flag(0, "with enable clear");
+    check_latest_record(h);
+
+    // L = 0
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE);
+    host_write(head_address(h, LINE_ENABLE), 32'h0000_0030);
+    set_integrators(h, '{0, 0, 0, 0, -1, 1, 0, 0});
+    one_sweep(h);
+    expect_line(h, 4, 0, 2, "L = 0 with a zero sum");
+    expect_line(h, 5, 0, -2, "L = 0 with a zero sum");
+    expect_flag(0, "with L = 0 and a zero sum");
+    set_integrators(h, '{0, 0, 0, 0, 0, 0, 0, 0});
+    one_sweep(h);
+    expect_line(h, 4, 0, 2, "L = 0 above zero");
+    expect_line(h, 5, 0, -2, "L = 0 below zero");
+    expect_flag(1, "with L = 0");
+    check_lines(h);
+    check_latest_record(h);
+    clear_flag();
+
+    // L = 2^31 - 1: sat32 at 2^31 - 1 leaves nothing to clamp
+    host_write(SERVO_ILIMIT, MOST | LIMIT_ENABLE);
+    host_write(head_address(h, LINE_ENABLE), 32'h0000_0001);
+    set_integrators(h, '{MOST - 2, 0, 0, 0, 0, 0, 0, 0});
+    one_sweep(h);
+    expect_line(h, 0, MOST, MOST, "L = 2^31 - 1, saturated high");
+    expect_flag(0, "with L = 2^31 - 1 and a high saturation");
+
+    // and -2^31, exact or from sat32, is clamped to -(2^31 - 1)
+    host_write(head_address(h, LINE_ENABLE), 32'h0000_000A);
+    set_integrators(h, '{0, LEAST + 6, 0, LEAST + 1, 0, 0, 0, 0});
+    one_sweep(h);
+    expect_line(h, 1, LEAST + 1, LEAST, "L = 2^31 - 1, -2^31 reached");
+    expect_line(h, 3, LEAST + 1, LEAST, "L = 2^31 - 1, saturated low");
+    expect_flag(1, "after -2^31");
+    check_lines(h);
+    check_latest_record(h);
+    check_stream_counts();
+  endtask
+
+  function automatic bit within_limit(logic [31:0] value, logic [31:0] limit);
+    return signed32(value) <= signed32(limit) && signed32(value) >= -signed32(limit);
+  endfunction
+
+  // the limit switched between sweeps, flag set, cleared and set again while running
+  task automatic test_ilimit_enable();
+    logic [HEADS-1:0] heads;
+    logic [31:0] limit;
+    logic [31:0] data;
+    int set_again;
+    bit beyond;
+    watchdog_us = 1500.0;
+    heads = mask_of('{0, FAR});
+    limit = 32'h0000_0400;
+    set_gains(16'h0C35, 16'h0271);
+    setup_heads(heads, 8'hFF, 3, 36);
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE | limit);
+    start_heads(heads);
+
+    // a clear between services holds until the next clamp
+    set_again = 0;
+    for (int n = 1; n <= 4; n++) begin
+      wait_sweeps(0, n);
+      wait_cycles(update_bound(HEADS));
+      host_check(ENGINE_FLAGS, model.engine_flags(), $sformatf("ENGINE_FLAGS after sweep %0d", n));
+      if (model.integrator_limited) begin
+        if (n > 1) set_again++;
+        clear_flag();
+      end
+      host_check(line_address(0, n, INTEGRATOR), model.head[0].integrator[n], "INTEGRATOR while running");
+    end
+    if (set_again < 2) fail($sformatf("the flag was set again after %0d of 3 clears", set_again));
+    finish_heads(heads);
+    check_heads(heads, 1);
+    check_all_sums(heads);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS with the limit enabled");
+    for (int h = 0; h < HEADS; h += FAR) begin
+      for (int j = 0; j < LINES; j++) begin
+        if (!within_limit(model.head[h].integrator[j], limit)) fail($sformatf("model: head %0d line %0d beyond L", h, j));
+      end
+    end
+    clear_flag();
+
+    // enable clear: no clamp, and the integrators leave L
+    host_write(SERVO_ILIMIT, limit);
+    start_heads(heads);
+    wait_sweeps(0, model.head[0].sweep_count + 3);
+    finish_heads(heads);
+    check_heads(heads, 1);
+    host_check(ENGINE_FLAGS, 0, "ENGINE_FLAGS with the limit disabled");
+    beyond = 0;
+    for (int h = 0; h < HEADS; h += FAR) begin
+      for (int j = 0; j < LINES; j++) begin
+        if (!within_limit(model.head[h].integrator[j], limit)) beyond = 1;
+      end
+    end
+    if (!beyond) fail("no integrator left L with the limit disabled");
+    check_latest_record(FAR);
+
+    // enabled again, with a host value beyond L on a line left out of one sweep
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE | limit);
+    host_write(line_address(0, 2, INTEGRATOR), 32'h0100_0000);
+    host_check(line_address(0, 2, INTEGRATOR), 32'h0100_0000, "INTEGRATOR written beyond L");
+    host_write(head_address(0, LINE_ENABLE), 32'h0000_00FB);
+    start_heads(heads);
+    wait_sweeps(0, model.head[0].sweep_count + 1);
+    finish_heads(heads);
+    check_lines(0);
+    host_check(line_address(0, 2, INTEGRATOR), 32'h0100_0000, "INTEGRATOR beyond L of a line not visited");
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after enabling again");
+    if (!model.integrator_limited) fail("model: enabling the limit again clamped nothing");
+    clear_flag();
+    host_write(head_address(0, LINE_ENABLE), 32'h0000_00FF);
+    start_heads(heads);
+    wait_sweeps(0, model.head[0].sweep_count + 1);
+    finish_heads(heads);
+    check_heads(heads, 1);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after the host value's servo");
+    for (int h = 0; h < HEADS; h += FAR) begin
+      for (int j = 0; j < LINES; j++) begin
+        host_read(line_address(h, j, INTEGRATOR), data);
+        if (!within_limit(data, limit)) fail($sformatf("head %0d line %0d INTEGRATOR %h beyond L", h, j, data));
+      end
+    end
+    check_latest_record(0);
+    check_stream_counts();
+  endtask
+
+  // SERVO_ILIMIT refused while the engine runs, ENGINE_FLAGS as rw1c
+  task automatic test_ilimit_guard();
+    logic [HEADS-1:0] heads;
+    logic [31:0] values [] = '{32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0001, 32'hA5C3_3C5A};
+    watchdog_us = 1000.0;
+    heads = mask_of('{3, FAR});
+    host_check(ENGINE_INFO, model.engine_info(), "ENGINE_INFO");
+    check_reset_value(SERVO_ILIMIT, "SERVO_ILIMIT");
+    check_reset_value(ENGINE_FLAGS, "ENGINE_FLAGS");
+    foreach (values[i]) begin
+      host_write(SERVO_ILIMIT, values[i]);
+      host_check(SERVO_ILIMIT, values[i], "SERVO_ILIMIT while idle");
+    end
+    host_write(ENGINE_FLAGS, 32'hFFFF_FFFF);
+    host_check(ENGINE_FLAGS, 0, "ENGINE_FLAGS written with ones");
+    host_write(ENGINE_FLAGS, 32'h0);
+    host_check(ENGINE_FLAGS, 0, "ENGINE_FLAGS written with zeros");
+
+    // L = 0 clamps every sum that is not zero
+    set_gains(16'h0400, 16'h0100);
+    setup_heads(heads, 8'hFF, 3, 36);
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE);
+    start_heads(heads);
+    wait_cycles(100);
+    host_write_refused(SERVO_ILIMIT, 32'h0000_0000, "engine running");
+    host_write_refused(SERVO_ILIMIT, 32'h8000_7FFF, "engine running");
+    host_check(SERVO_ILIMIT, LIMIT_ENABLE, "SERVO_ILIMIT after refused writes");
+
+    // writes of zeros leave the flag, a one clears it while the engine runs
+    wait_sweeps(3, 1);
+    wait_cycles(update_bound(HEADS));
+    host_check(ENGINE_FLAGS, 1, "ENGINE_FLAGS after a sweep with L = 0");
+    if (!model.integrator_limited) fail("model: L = 0 clamped nothing");
+    host_write(ENGINE_FLAGS, 32'h0);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after writing 0");
+    host_write(ENGINE_FLAGS, 32'hFFFF_FFFE);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after writing other bits");
+    host_write(ENGINE_FLAGS, 32'h0000_0001);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after writing 1 while running");
+    if (model.integrator_limited) fail("model: a 1 written did not clear the flag");
+
+    // pending after the last sweep
+    set_run(0);
+    wait_stopped(heads);
+    host_write_refused(SERVO_ILIMIT, 32'h8000_0100, "update pending");
+    wait_idle();
+    drain_stream();
+    check_heads(heads, 1);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after the last sweep");
+    host_check(SERVO_ILIMIT, LIMIT_ENABLE, "SERVO_ILIMIT after a refused write while pending");
+    host_write(SERVO_ILIMIT, 32'h8000_0100);
+    host_check(SERVO_ILIMIT, 32'h8000_0100, "SERVO_ILIMIT once idle");
+    host_write(ENGINE_FLAGS, 32'h0000_0001);
+    host_check(ENGINE_FLAGS, 0, "ENGINE_FLAGS cleared while idle");
+
+    // the new limit acts from the next start
+    start_heads(heads);
+    wait_sweeps(3, model.head[3].sweep_count + 2);
+    finish_heads(heads);
+    check_heads(heads, 1);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS with the new limit");
+    check_stream_counts();
+  endtask
+
+  // kinds 0 and 1 read and write SERVO_ILIMIT, 2 and 3 read ENGINE_FLAGS and write a 1 to it
+  task automatic limit_access(int kind, logic [31:0] value, output logic [31:0] data, output bit error,
+                              output bit done);
+    case (kind)
+      0: apb_transfer(0, SERVO_ILIMIT, 0, 4'h0, data, error, done);
+      1: apb_transfer(1, SERVO_ILIMIT, value, 4'hF, data, error, done);
+      2: apb_transfer(0, ENGINE_FLAGS, 0, 4'h0, data, error, done);
+      default: apb_transfer(1, ENGINE_FLAGS, 32'h0000_0001, 4'hF, data, error, done);
+    endcase
+  endtask
+
+  // a word that the service may or may not have written before the reset
+  task automatic take_either(logic [15:0] address, logic [31:0] served, logic [31:0] unserved,
+                             output logic [31:0] word, inout int cut, input string what);
+    host_read(address, word);
+    if (word == unserved && word != served) begin
+      cut++;
+    end else if (word != served) begin
+      fail($sformatf("%s: %h is neither the value before the service %h nor after it %h", what, word, unserved,
+                     served));
+    end
+  endtask
+
+  // core reset alone during the clamping service, with SERVO_ILIMIT and ENGINE_FLAGS accesses in flight
+  task automatic test_ilimit_reset_core();
+    logic [31:0] limit;
+    int cut;
+    watchdog_us = 2500.0;
+    limit = 32'h0000_0100;
+    cut = 0;
+    setup_heads(mask_of('{FAR}), 8'h0F, 3, 40);
+    sink_ready_permille = 600;
+
+    for (int n = 0; n < 12; n++) begin
+      logic [31:0] before_integrator [LINES];
+      logic [31:0] before_next [LINES];
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] first_value;
+      logic [31:0] first_data;
+      logic [31:0] ilimit;
+      bit done;
+      bit error;
+      bit first_done;
+      bit first_error;
+      int kind;
+      int first_kind;
+      longint seen;
+      realtime reset_time;
+      realtime end_time;
+      kind = n % 4;
+      first_kind = (kind + 2) % 4;
+
+      // configuration, gains and limit are lost with every reset
+      setup_config(FAR, 8'h0F, 3);
+      set_gains(16'h0400, 16'h0200);
+      host_write(SERVO_ILIMIT, LIMIT_ENABLE | limit);
+      for (int j = 0; j < 4; j++) begin
+        host_write(line_address(FAR, j, INTEGRATOR), j % 2 == 0 ? 32'h1000_0000 : 32'hF000_0000);
+      end
+      for (int j = 0; j < LINES; j++) begin
+        before_integrator[j] = model.head[FAR].integrator[j];
+        before_next[j] = model.head[FAR].next[j];
+      end
+      ilimit = model.ilimit;
+      seen = sweep_end_cycle[FAR];
+      start_heads(mask_of('{FAR}));
+      while (sweep_end_cycle[FAR] == seen) @(posedge clk);
+      wait_cycles(9 * n);
+      value = $urandom() | LIMIT_ENABLE;
+      fork
+        begin
+          limit_access(kind, value, data, error, done);
+          end_time = $realtime;
+        end
+        begin
+          @(posedge pclk);
+          #(((5 * n) % 48) * period_ns + 1.0);
+          reset_time = $realtime;
+          reset_traffic = 1;
+          rst_n = 0;
+          #(RESET_NS);
+          rst_n = 1;
+          reset_traffic = 0;
+        end
+      join
+
+      // access in the first cycle after the reset
+      first_value = $urandom() | LIMIT_ENABLE;
+      limit_access(first_kind, first_value, first_data, first_error, first_done);
+      if (!first_done) fail($sformatf("first access of kind %0d after rst_n never completed", first_kind));
+      repeat (4) @(posedge pclk);
+
+      // the cut access, then the first one, against the reset values
+      case (kind)
+        0: if (done && !error && data != ilimit && !(data == 0 && end_time > reset_time)) begin
+          fail($sformatf("SERVO_ILIMIT read cut at step %0d: OKAY with %h", n, data));
+        end
+        1: begin
+          host_read(SERVO_ILIMIT, data);
+          if (data != 0 && data != value) fail($sformatf("SERVO_ILIMIT %h after a write cut by rst_n", data));
+          if (done && !error && data != value) fail("SERVO_ILIMIT write cut by rst_n: OKAY without effect");
+          if (done && !error && end_time < reset_time) fail("SERVO_ILIMIT write accepted while running");
+          model.ilimit = data;
+        end
+        2: if (done && !error && data[31:1] != 0) fail($sformatf("ENGINE_FLAGS read cut at step %0d: %h", n, data));
+        default: ;
+      endcase
+      case (first_kind)
+        0, 2: if (first_done && !first_error && first_data !== 0) begin
+          fail($sformatf("first read of kind %0d after rst_n: %h, not the reset value", first_kind, first_data));
+        end
+        1: begin
+          host_read(SERVO_ILIMIT, data);
+          if (first_done && !first_error && data != first_value) fail("first SERVO_ILIMIT write after rst_n: OKAY without effect");
+          if (first_done && first_error && data != 0) fail("first SERVO_ILIMIT write after rst_n: error with effect");
+          model.ilimit = data;
+        end
+        default: ;
+      endcase
+      host_check(SERVO_ILIMIT, model.ilimit, "SERVO_ILIMIT after rst_n");
+      if (model.ilimit == 0) check_reset_value(SERVO_ILIMIT, "SERVO_ILIMIT");
+      check_reset_value(ENGINE_FLAGS, "ENGINE_FLAGS");
+
+      // lines that the cut service did not reach keep their values
+      for (int j = 0; j < 4; j++) begin
+        take_either(line_address(FAR, j, INTEGRATOR), model.head[FAR].integrator[j], before_integrator[j], data, cut,
+                    $sformatf("INTEGRATOR of line %0d after rst_n", j));
+        model.head[FAR].integrator[j] = data;
+        take_either(line_address(FAR, j, NEXT), model.head[FAR].next[j], before_next[j], data, cut,
+                    $sformatf("NEXT of line %0d after rst_n", j));
+        model.head[FAR].next[j] = data;
+      end
+      if (n % 4 == 0) host_check(RUN, 0, "RUN after reset");
+    end
+    $display("%0d line words were left by a service that rst_n cut", cut);
+    if (cut == 0) fail("no reset met a service");
+
+    // normal operation afterwards, with the limit
+    setup_config(FAR, 8'h0F, 3);
+    set_gains(16'h0400, 16'h0200);
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE | limit);
+    host_write(line_address(FAR, 1, INTEGRATOR), 32'h7000_0000);
+    dwell[FAR] = 72;
+    sink_ready_permille = 1000;
+    start_heads(mask_of('{FAR}));
+    wait_sweeps(FAR, 2);
+    finish_heads(mask_of('{FAR}));
+    check_heads(mask_of('{FAR}), 1);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after the resets");
+    if (!model.integrator_limited) fail("model: no clamp after the resets");
+    check_stream_counts();
+  endtask
+
+  // apb reset alone while the heads run and clamp
+  task automatic test_ilimit_reset_apb();
+    logic [HEADS-1:0] heads;
+    logic [31:0] limit;
+    watchdog_us = 2500.0;
+    heads = mask_of('{0, FAR});
+    limit = 32'h0000_0400;
+    set_gains(16'h0C35, 16'h0271);
+    setup_heads(heads, 8'hFF, 3, 36);
+    host_write(SERVO_ILIMIT, LIMIT_ENABLE | limit);
+    start_heads(heads);
+
+    for (int n = 0; n < 16; n++) begin
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] first_data;
+      bit done;
+      bit error;
+      bit first_done;
+      bit first_error;
+      bit flag_before;
+      int kind;
+      int first_kind;
+      kind = n % 4;
+      first_kind = (kind + 2) % 4;
+
+      // between services the flag holds still
+      wait_sweeps(0, model.head[0].sweep_count + 1);
+      wait_cycles(update_bound(HEADS));
+      flag_before = model.integrator_limited;
+      value = $urandom() | LIMIT_ENABLE;
+      fork
+        limit_access(kind, value, data, error, done);
+        begin
+          @(posedge pclk);
+          #(((3 * n) % 48) * period_ns + 1.0);
+          presetn = 0;
+          #(RESET_NS);
+          presetn = 1;
+        end
+      join
+
+      // access in the first cycle after the reset, values kept through it
+      limit_access(first_kind, value, first_data, first_error, first_done);
+      if (!first_done) fail($sformatf("first access of kind %0d after presetn never completed", first_kind));
+      case (first_kind)
+        0: if (first_error || first_data != model.ilimit) begin
+          fail($sformatf("first SERVO_ILIMIT read after presetn: error %0d data %h, model %h", first_error,
+                         first_data, model.ilimit));
+        end
+        1: if (!first_error) fail("first SERVO_ILIMIT write after presetn accepted while running");
+        2: if (first_error || first_data != {31'h0, flag_before}) begin
+          fail($sformatf("first ENGINE_FLAGS read after presetn: error %0d data %h, model %0d", first_error,
+                         first_data, flag_before));
+        end
+        default: begin
+          if (first_error) fail("first ENGINE_FLAGS write after presetn refused");
+          model.integrator_limited = 0;
+        end
+      endcase
+
+      case (kind)
+        0: if (done && (error || data != model.ilimit)) fail($sformatf("SERVO_ILIMIT read cut by presetn: %h", data));
+        1: if (done && !error) fail("SERVO_ILIMIT write cut by presetn accepted while running");
+        2: if (done && (error || data != {31'h0, flag_before})) fail($sformatf("ENGINE_FLAGS read cut by presetn: %h", data));
+        default: begin
+          host_read(ENGINE_FLAGS, data);
+          if (data != 0 && data != {31'h0, flag_before}) fail($sformatf("ENGINE_FLAGS %h after a write cut by presetn", data));
+          if (done && !error && data != 0) fail("ENGINE_FLAGS write cut by presetn: OKAY without effect");
+          if (done && error) fail("ENGINE_FLAGS write cut by presetn refused");
+          model.integrator_limited = data[0];
+        end
+      endcase
+      host_check(SERVO_ILIMIT, model.ilimit, "SERVO_ILIMIT after presetn");
+      host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS after presetn");
+    end
+
+    finish_heads(heads);
+    check_heads(heads, 1);
+    host_check(ENGINE_FLAGS, model.engine_flags(), "ENGINE_FLAGS at the end");
+    check_stream_counts();
+  endtask
diff --git a/tests/bench/tracking_engine_extra_tb.sv b/tests/bench/tracking_engine_extra_tb.sv
index aa755d1..16fb05c 100644
--- a/tests/bench/tracking_engine_extra_tb.sv
+++ b/tests/bench/tracking_engine_extra_tb.sv
@@ -9,7 +9,9 @@ module tracking_engine_extra_tb;
   localparam logic [15:0] ENGINE_INFO = 16'hF000;
   localparam logic [15:0] SERVO_KP = 16'hF010;
   localparam logic [15:0] SERVO_KI = 16'hF014;
-  localparam logic [31:0] ENGINE_INFO_VALUE = {16'h4D54, 8'h01, 8'(HEADS)};
+  localparam logic [15:0] SERVO_ILIMIT = 16'hF028;
+  localparam logic [15:0] ENGINE_FLAGS = 16'hF02C;
+  localparam logic [31:0] ENGINE_INFO_VALUE = {16'h4D54, 8'h02, 8'(HEADS)};
 
   // clocks and resets
   real period_ns = 9.615;
@@ -203,6 +205,8 @@ module tracking_engine_extra_tb;
     repeat (2) @(posedge pclk);
     expect_error(0, ENGINE_INFO, "rst_n low in test mode");
     expect_error(1, SERVO_KP, "rst_n low in test mode");
+    expect_error(0, SERVO_ILIMIT, "rst_n low in test mode");
+    expect_error(1, ENGINE_FLAGS, "rst_n low in test mode");
     check_passthrough(1, "rst_n low in test mode");
 
     // rst_n reaches the core directly, with no synchronizer delay
@@ -214,6 +218,12 @@ module tracking_engine_extra_tb;
     expect_write(SERVO_KI, 32'h0000_3C5A, "rst_n high in test mode");
     expect_read(SERVO_KP, 32'h0000_A5C3, "gain written in test mode");
     expect_read(SERVO_KI, 32'h0000_3C5A, "gain written in test mode");
+    expect_read(SERVO_ILIMIT, 32'h0, "reset value");
+    expect_read(ENGINE_FLAGS, 32'h0, "reset value");
+    expect_write(SERVO_ILIMIT, 32'h8001_2345, "rst_n high in test mode");
+    expect_write(ENGINE_FLAGS, 32'hFFFF_FFFF, "rst_n high in test mode");
+    expect_read(SERVO_ILIMIT, 32'h8001_2345, "limit written in test mode");
+    expect_read(ENGINE_FLAGS, 32'h0, "flags written with ones in test mode");
     check_passthrough(0, "rst_n high in test mode");
 
     // a second core reset in test mode clears the gains
@@ -221,11 +231,15 @@ module tracking_engine_extra_tb;
     rst_n = 0;
     repeat (RESET_PCLK_CYCLES) @(posedge pclk);
     expect_error(0, SERVO_KP, "rst_n low again in test mode");
+    expect_error(1, SERVO_ILIMIT, "rst_n low again in test mode");
+    expect_error(0, ENGINE_FLAGS, "rst_n low again in test mode");
     check_passthrough(1, "rst_n low again in test mode");
     @(negedge clk);
     rst_n = 1;
     expect_read(SERVO_KP, 32'h0, "gain after a core reset in test mode");
     expect_read(SERVO_KI, 32'h0, "gain after a core reset in test mode");
+    expect_read(SERVO_ILIMIT, 32'h0, "limit after a core reset in test mode");
+    expect_read(ENGINE_FLAGS, 32'h0, "flags after a core reset in test mode");
     expect_read(ENGINE_INFO, ENGINE_INFO_VALUE, "after a core reset in test mode");
     check_passthrough(0, "after a core reset in test mode");
 
diff --git a/tests/cases/assertion_plants.txt b/tests/cases/assertion_plants.txt
index 2613786..7739f3d 100644
--- a/tests/cases/assertion_plants.txt
+++ b/tests/cases/assertion_plants.txt
@@ -2,3 +2,4 @@ fetch_line; +test=workload; fetch_line is 5 in the fetch wait state
 solve_second; +test=registers; solve step of line 2 leaves the multiply pipeline marked as a second word
 prefetch_pair; +test=registers; prefetches in two consecutive cycles
 chain_pair; +test=registers; chain access 2 cycles after the previous one to this weight RAM
+flag_clear_wins; +test=registers; ENGINE_FLAGS[0] cleared by a write in the cycle in which a clamp set it
