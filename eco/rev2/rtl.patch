diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index b85795a..ae27736 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -35,6 +35,9 @@ module control_registers
   input  logic [HEADS-1:0]     update_request,
   output logic [15:0]          servo_kp,
   output logic [15:0]          servo_ki,
+  output logic [30:0]          servo_limit,
+  output logic                 servo_limit_enable,
+  input  logic                 integrator_limited,
   output logic                 command_change_pinv,
   output logic                 command_exchange_snapshot,
   input  logic                 solver_busy,
@@ -75,6 +78,9 @@ module control_registers
   chain_request_t host_chain_request;
   chain_reply_t   reply_register;
   logic           table_lost;
+  logic           engine_write;
+  logic           flag_clear;
+  logic           engine_flag_limited;
 
   assign engine_running = (|running) || (|update_request) || solver_busy;
 
@@ -137,6 +143,13 @@ module control_registers
         engine_refused = operation_write;
         engine_read_data[HEADS-1:0] = update_request;
       end
+      SERVO_ILIMIT_INDEX: begin
+        engine_refused = operation_write && engine_running;
+        engine_read_data = {servo_limit_enable, servo_limit};
+      end
+      ENGINE_FLAGS_INDEX: begin
+        engine_read_data[0] = engine_flag_limited;
+      end
       default: begin
         engine_mapped = 1'b0;
       end
@@ -227,18 +240,22 @@ module control_registers
   end
 
   // engine registers
+  assign engine_write = (state == ACCESS_DECODE) && (region == ENGINE_REGION) && engine_mapped && operation_write
+                        && !engine_refused;
+
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       run <= '0;
       servo_kp <= '0;
       servo_ki <= '0;
+      servo_limit <= '0;
+      servo_limit_enable <= 1'b0;
       command_change_pinv <= 1'b0;
       command_exchange_snapshot <= 1'b0;
     end else begin
       command_change_pinv <= 1'b0;
       command_exchange_snapshot <= 1'b0;
-      if (state == ACCESS_DECODE && region == ENGINE_REGION && engine_mapped && operation_write
-          && !engine_refused) begin
+      if (engine_write) begin
         case (engine_index)
           RUN_INDEX: begin
             run <= operation_data[HEADS-1:0];
@@ -253,6 +270,10 @@ module control_registers
           SERVO_KI_INDEX: begin
             servo_ki <= operation_data[15:0];
           end
+          SERVO_ILIMIT_INDEX: begin
+            servo_limit <= operation_data[30:0];
+            servo_limit_enable <= operation_data[31];
+          end
           default: begin
           end
         endcase
@@ -260,6 +281,17 @@ module control_registers
     end
   end
 
+  // engine flags, a 1 written clears and a flag set in the same cycle stays set
+  assign flag_clear = engine_write && (engine_index == ENGINE_FLAGS_INDEX) && operation_data[0];
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      engine_flag_limited <= 1'b0;
+    end else begin
+      engine_flag_limited <= (engine_flag_limited && !flag_clear) || integrator_limited;
+    end
+  end
+
   // table host port
   always_comb begin
     host_request = '0;
diff --git a/rtl/servo_solver.sv b/rtl/servo_solver.sv
index a3c3677..32a6837 100644
--- a/rtl/servo_solver.sv
+++ b/rtl/servo_solver.sv
@@ -10,6 +10,9 @@ module servo_solver
   input  logic [HEADS-1:0] update_request,
   input  logic [15:0]      servo_kp,
   input  logic [15:0]      servo_ki,
+  input  logic [30:0]      servo_limit,
+  input  logic             servo_limit_enable,
+  output logic             integrator_limited,
   input  logic             command_change_pinv,
   input  logic             command_exchange_snapshot,
 
@@ -199,6 +202,22 @@ module servo_solver
   logic [31:0]      line_nominal;
   logic [31:0]      line_next;
   logic [31:0]      line_integrator;
+  logic [31:0]      integrator_early;
+  logic [32:0]      integrator_above;
+  logic [32:0]      integrator_below;
+  // only the signs of the limit compares are read
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [33:0]      upper_sum;
+  logic [33:0]      lower_sum;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic             limit_upper;
+  logic             limit_lower;
+  logic             limit_is_full;
+  logic             select_upper;
+  logic             select_lower;
+  logic [31:0]      bound_upper;
+  logic [31:0]      bound_lower;
+  logic [31:0]      integrator_clamped;
   logic [31:0]      result_deviation;
   logic [31:0]      result_center;
   logic [7:0]       result_load;
@@ -677,8 +696,14 @@ module servo_solver
   end
 
   // line words one stage ahead of their use
+  // The integrator word is also taken a cycle earlier, while the line's buffer already holds it, so that
+  // i - L - 1 and i + L are formed from a register and the limit compares take no longer than the
+  // integrator's add.
   always_ff @(posedge clk) begin
     line_integrator <= line_word1[half_tag.line];
+    integrator_early <= line_word1[partial_tag.line];
+    integrator_above <= {integrator_early[31], integrator_early} + {2'b11, ~servo_limit};
+    integrator_below <= {integrator_early[31], integrator_early} + {2'b00, servo_limit};
     line_nominal <= line_word2[product_tag.line];
     line_next <= line_word0[product_tag.line];
   end
@@ -687,9 +712,39 @@ module servo_solver
   assign integrator_sum = {line_integrator[31], line_integrator} + {product[47], product[47:16]};
   assign deviation_sum = {integrator_new[31], integrator_new} + {product[47], product[47:16]};
 
+  // integrator limit
+  assign upper_sum = {integrator_above[32], integrator_above} + {{2{product[47]}}, product[47:16]};
+  assign lower_sum = {integrator_below[32], integrator_below} + {{2{product[47]}}, product[47:16]};
+  assign limit_upper = !upper_sum[33];
+  assign limit_lower = lower_sum[33];
+  assign limit_is_full = &servo_limit;
+  assign select_upper = servo_limit_enable ? limit_upper : (!integrator_sum[32] && integrator_sum[31]);
+  assign select_lower = servo_limit_enable ? limit_lower : (integrator_sum[32] && !integrator_sum[31]);
+  assign bound_upper = servo_limit_enable ? {1'b0, servo_limit} : 32'h7FFF_FFFF;
+  assign bound_lower = servo_limit_enable ? (32'h0 - {1'b0, servo_limit}) : 32'h8000_0000;
+
+  always_comb begin
+    if (select_upper) begin
+      integrator_clamped = bound_upper;
+    end else if (select_lower) begin
+      integrator_clamped = bound_lower;
+    end else begin
+      integrator_clamped = integrator_sum[31:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      integrator_limited <= 1'b0;
+    end else begin
+      integrator_limited <= product_tag.valid && !product_tag.solve_step && !product_tag.second && servo_limit_enable
+                            && ((limit_upper && !limit_is_full) || limit_lower);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (product_tag.valid && !product_tag.solve_step && !product_tag.second) begin
-      integrator_new <= saturate33(integrator_sum);
+      integrator_new <= integrator_clamped;
     end
     if (product_tag.valid && !product_tag.solve_step && product_tag.second) begin
       deviation_new <= saturate33(deviation_sum);
diff --git a/rtl/tracking_engine.sv b/rtl/tracking_engine.sv
index 38d8f48..5573f0b 100644
--- a/rtl/tracking_engine.sv
+++ b/rtl/tracking_engine.sv
@@ -74,6 +74,9 @@ module tracking_engine
   logic [HEADS-1:0] update_request;
   logic [15:0]      servo_kp;
   logic [15:0]      servo_ki;
+  logic [30:0]      servo_limit;
+  logic             servo_limit_enable;
+  logic             integrator_limited;
   logic             command_change_pinv;
   logic             command_exchange_snapshot;
   logic             solver_busy;
@@ -222,6 +225,9 @@ module tracking_engine
     .update_request            (update_request),
     .servo_kp                  (servo_kp),
     .servo_ki                  (servo_ki),
+    .servo_limit               (servo_limit),
+    .servo_limit_enable        (servo_limit_enable),
+    .integrator_limited        (integrator_limited),
     .command_change_pinv       (command_change_pinv),
     .command_exchange_snapshot (command_exchange_snapshot),
     .solver_busy               (solver_busy),
@@ -269,6 +275,9 @@ module tracking_engine
     .update_request            (update_request),
     .servo_kp                  (servo_kp),
     .servo_ki                  (servo_ki),
+    .servo_limit               (servo_limit),
+    .servo_limit_enable        (servo_limit_enable),
+    .integrator_limited        (integrator_limited),
     .command_change_pinv       (command_change_pinv),
     .command_exchange_snapshot (command_exchange_snapshot),
     .chain_request             (solver_request),
diff --git a/rtl/tracking_pkg.sv b/rtl/tracking_pkg.sv
index e02f2e3..d8758a1 100644
--- a/rtl/tracking_pkg.sv
+++ b/rtl/tracking_pkg.sv
@@ -53,9 +53,11 @@ package tracking_pkg;
   localparam logic [7:0] RECORDS_SENT_INDEX = 8'h07;
   localparam logic [7:0] HEAD_RUNNING_INDEX = 8'h08;
   localparam logic [7:0] HEAD_PENDING_INDEX = 8'h09;
+  localparam logic [7:0] SERVO_ILIMIT_INDEX = 8'h0A;
+  localparam logic [7:0] ENGINE_FLAGS_INDEX = 8'h0B;
 
   localparam logic [15:0] ENGINE_ID = 16'h4D54;
-  localparam logic [7:0] ENGINE_VERSION = 8'h01;
+  localparam logic [7:0] ENGINE_VERSION = 8'h02;
 
   // table regions, byte address [15:12] = 4'hC, table number in [11:10]
   localparam logic [3:0] TABLE_REGION = 4'hC;
