module servo_solver
  import tracking_pkg::*;
#(
  parameter int HEADS = 10
) (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic [HEADS-1:0] update_request,
  input  logic [15:0]      servo_kp,
  input  logic [15:0]      servo_ki,
  input  logic             command_change_pinv,
  input  logic             command_exchange_snapshot,

  output chain_request_t   chain_request,
  // the shared unit never sends a request that its rules refuse, so error is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  chain_reply_t     chain_reply,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]       pinv_request,
  output logic [7:0]       pinv_address,
  input  logic [1:0]       pinv_read_valid,
  input  logic [63:0]      pinv_read_data,

  output logic [1:0]       snapshot_request,
  output logic [7:0]       snapshot_address,
  output logic [31:0]      snapshot_write_data,

  input  logic             stream_reading,
  input  logic [3:0]       stream_head,
  output logic             writer_active,
  output logic [3:0]       writer_head,
  output logic             record_done,
  output logic [3:0]       record_head,
  output logic             record_bank,

  output logic             busy,
  output logic             pinv_bank,
  output logic             pinv_change_pending,
  output logic             snapshot_write_bank,
  output logic             snapshot_exchange_pending
);

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_STATUS,
    TAG_SWEEP,
    TAG_LINE,
    TAG_DONE
  } tag_kind_t;

  typedef struct packed {
    tag_kind_t  kind;
    logic [4:0] field;
  } reply_tag_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_STATUS,
    FETCH_SWEEP,
    FETCH_WAIT,
    FETCH_LINES,
    FETCH_HELD
  } fetch_state_t;

  typedef enum logic [1:0] {
    COMPUTE_IDLE,
    COMPUTE_SERVO,
    COMPUTE_WAIT,
    COMPUTE_SOLVE
  } compute_state_t;

  typedef struct packed {
    logic       valid;
    logic       solve_step;
    logic       second;
    logic       visited;
    logic [2:0] line;
    logic [1:0] row;
    logic       first;
    logic       last;
  } operation_tag_t;

  localparam int SOLVE_LAST = 35;

  // selection
  logic [HEADS-1:0] taken;
  logic [HEADS-1:0] waiting_heads;
  logic [3:0]       first_waiting;
  logic [3:0]       later_waiting;
  logic             later_found;
  logic [3:0]       chosen_head;
  logic [3:0]       last_served;
  logic [HEADS-1:0] select_mask;
  logic [HEADS-1:0] release_mask;

  // fetch
  fetch_state_t     fetch_state;
  logic [3:0]       fetch_head;
  logic [7:0]       fetch_visited;
  logic [31:0]      fetch_sweep;
  logic             status_received;
  logic             sweep_received;
  logic             fetch_taken;
  logic [2:0]       fetch_line;
  logic [1:0]       fetch_word;
  logic             fetch_wants;
  logic             fetch_grant;
  logic             fetch_line_free;
  logic             fetch_word_last;
  logic [9:0]       fetch_index;
  logic [7:0]       line_busy;
  logic [7:0]       line_ready;
  logic [7:0]       line_consumed;
  logic [7:0]       line_arrived;
  logic [7:0]       line_claimed;
  logic [31:0]      line_word0 [8];
  logic [31:0]      line_word1 [8];
  logic [31:0]      line_word2 [8];
  logic [7:0]       line_clock;

  // replies
  reply_tag_t       tag_queue [32];
  logic [4:0]       tag_write_pointer;
  logic [4:0]       tag_read_pointer;
  reply_tag_t       issue_tag;
  reply_tag_t       reply_tag;
  logic             line_reply;
  logic [2:0]       reply_line;
  logic [1:0]       reply_word;

  // chain requests
  chain_request_t   next_request;
  logic             integrator_write;
  logic             next_write;
  logic [2:0]       next_write_line;
  logic             update_done_pending;
  logic             update_done_grant;

  // compute
  compute_state_t   compute_state;
  logic [3:0]       compute_head;
  logic [7:0]       compute_visited;
  logic [31:0]      compute_sweep;
  logic             compute_pinv_bank;
  logic [3:0]       servo_slot;
  logic [5:0]       solve_count;
  logic             servo_start;
  logic             servo_issue;
  logic             servo_last;
  logic             solve_start;
  logic             solve_allowed;
  logic             head_ready;
  logic             compute_free;
  logic [2:0]       servo_line;
  logic             servo_visited;
  logic [3:0]       coefficient_word;
  logic             coefficient_high;
  logic [2:0]       solve_line;
  logic             solve_issue;
  logic [31:0]      coefficient;
  logic [31:0]      row_offset;
  logic [31:0]      pinv_data;
  logic [7:0]       head_pinv_base;

  // multiply-accumulate
  operation_tag_t   issue_operation;
  logic [15:0]      issue_a;
  logic [31:0]      issue_b;
  operation_tag_t   operand_tag;
  logic [15:0]      operand_a;
  logic [31:0]      operand_b;
  operation_tag_t   byte_tag;
  logic [17:0]      byte_product [8];
  operation_tag_t   partial_tag;
  logic [24:0]      partial [4];
  operation_tag_t   half_tag;
  logic [32:0]      half_low;
  logic [31:0]      half_high;
  operation_tag_t   product_tag;
  logic [47:0]      product;
  /* verilator lint_off UNUSEDSIGNAL */
  operation_tag_t   sum_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      integrator_new;
  logic [31:0]      deviation_new;
  logic [50:0]      accumulator;
  logic [32:0]      integrator_sum;
  logic [32:0]      deviation_sum;
  logic [35:0]      result_sum;
  logic [31:0]      result_saturated;
  logic             result_valid;
  logic [1:0]       result_row;
  logic [31:0]      result_value;
  logic [31:0]      deviation [8];
  logic [31:0]      next_center [8];
  logic [31:0]      line_nominal;
  logic [31:0]      line_next;
  logic [31:0]      line_integrator;
  logic [31:0]      result_deviation;
  logic [31:0]      result_center;
  logic [7:0]       result_load;
  logic [7:0]       result_clock;

  // record
  logic             record_active;
  logic [3:0]       record_count;
  logic             record_static;
  logic [3:0]       record_word;
  logic [31:0]      record_data;
  logic             record_write;
  logic             exchange_now;
  logic             pinv_flip;

  function automatic logic [31:0] saturate33(input logic [32:0] value);
    if (value[32] != value[31]) begin
      saturate33 = value[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      saturate33 = value[31:0];
    end
  endfunction

  // head selection, round robin from the last head served, chosen when its status read is issued
  assign waiting_heads = update_request & ~taken;

  always_comb begin
    first_waiting = '0;
    later_waiting = '0;
    later_found = 1'b0;
    for (int h = HEADS - 1; h >= 0; h--) begin
      if (waiting_heads[h]) begin
        first_waiting = 4'(h);
      end
      if (waiting_heads[h] && 4'(h) > last_served) begin
        later_waiting = 4'(h);
        later_found = 1'b1;
      end
    end
  end

  assign chosen_head = later_found ? later_waiting : first_waiting;

  // reset to the highest head, so that head 0 is served first
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      last_served <= 4'(HEADS - 1);
    end else if (fetch_state == FETCH_STATUS && fetch_grant) begin
      last_served <= chosen_head;
    end
  end

  always_comb begin
    select_mask = '0;
    release_mask = '0;
    if (fetch_state == FETCH_STATUS && fetch_grant) begin
      select_mask[chosen_head] = 1'b1;
    end
    if (chain_reply.valid && reply_tag.kind == TAG_DONE && reply_tag.field[3:0] < 4'(HEADS)) begin
      release_mask[reply_tag.field[3:0]] = 1'b1;
    end
  end

  // a head is offered again only once the reply to its UPDATE_DONE write is back
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      taken <= '0;
    end else begin
      taken <= (taken | select_mask) & ~release_mask;
    end
  end

  // fetch of status and line words
  assign fetch_line_free = !line_busy[fetch_line] || fetch_word != 2'd0;
  assign fetch_word_last = (fetch_word == 2'd2);

  always_comb begin
    fetch_wants = 1'b0;
    fetch_index = HEAD_STATUS_INDEX;
    case (fetch_state)
      FETCH_STATUS: begin
        fetch_wants = |waiting_heads;
        fetch_index = HEAD_STATUS_INDEX;
      end
      FETCH_SWEEP: begin
        fetch_wants = 1'b1;
        fetch_index = SWEEP_COUNT_INDEX;
      end
      FETCH_LINES: begin
        fetch_wants = fetch_line_free;
        case (fetch_word)
          2'd0: fetch_index = {LINE_STATE_BASE[9:7], fetch_line,
                               fetch_visited[fetch_line] ? FINISHED_SLOPE_WORD : NEXT_WORD};
          2'd1: fetch_index = {LINE_STATE_BASE[9:7], fetch_line, INTEGRATOR_WORD};
          default: fetch_index = {LINE_STATE_BASE[9:7], fetch_line, NOMINAL_WORD};
        endcase
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_head <= '0;
      fetch_taken <= 1'b0;
      fetch_line <= '0;
      fetch_word <= '0;
      status_received <= 1'b0;
      sweep_received <= 1'b0;
    end else begin
      if (servo_start) begin
        fetch_taken <= 1'b1;
      end
      case (fetch_state)
        FETCH_IDLE: begin
          if (|waiting_heads) begin
            fetch_state <= FETCH_STATUS;
          end
        end
        FETCH_STATUS: begin
          if (fetch_grant) begin
            fetch_head <= chosen_head;
            fetch_taken <= 1'b0;
            status_received <= 1'b0;
            sweep_received <= 1'b0;
            fetch_state <= FETCH_SWEEP;
          end
        end
        FETCH_SWEEP: begin
          if (fetch_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (status_received && sweep_received) begin
            fetch_line <= '0;
            fetch_word <= '0;
            fetch_state <= FETCH_LINES;
          end
        end
        FETCH_LINES: begin
          if (fetch_grant) begin
            if (fetch_word_last) begin
              fetch_word <= '0;
              fetch_line <= fetch_line + 3'd1;
              if (fetch_line == 3'd7) begin
                fetch_state <= FETCH_HELD;
              end
            end else if (fetch_word == 2'd0 && !fetch_visited[fetch_line]) begin
              fetch_word <= 2'd2;
            end else begin
              fetch_word <= fetch_word + 2'd1;
            end
          end
        end
        default: begin
          if (fetch_taken || servo_start) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
      if (chain_reply.valid && reply_tag.kind == TAG_STATUS) begin
        status_received <= 1'b1;
      end
      if (chain_reply.valid && reply_tag.kind == TAG_SWEEP) begin
        sweep_received <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_reply.valid && reply_tag.kind == TAG_STATUS) begin
      fetch_visited <= chain_reply.data[23:16];
    end
    if (chain_reply.valid && reply_tag.kind == TAG_SWEEP) begin
      fetch_sweep <= chain_reply.data;
    end
  end

  // line buffer, one gated bank a line
  assign line_reply = chain_reply.valid && reply_tag.kind == TAG_LINE;
  assign reply_line = reply_tag.field[4:2];
  assign reply_word = reply_tag.field[1:0];

  always_comb begin
    line_arrived = '0;
    line_claimed = '0;
    if (line_reply && reply_word == 2'd2) begin
      line_arrived[reply_line] = 1'b1;
    end
    if (fetch_state == FETCH_LINES && fetch_grant && fetch_word == 2'd0) begin
      line_claimed[fetch_line] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      line_busy <= '0;
      line_ready <= '0;
    end else begin
      line_busy <= (line_busy | line_claimed) & ~line_consumed;
      line_ready <= (line_ready | line_arrived) & ~line_consumed;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : line_bank
    clock_gate gate (
      .clk         (clk),
      .enable      (line_reply && reply_line == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (line_clock[j])
    );

    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;

    always_ff @(posedge line_clock[j]) begin
      case (reply_word)
        2'd0: word0 <= chain_reply.data;
        2'd1: word1 <= chain_reply.data;
        default: word2 <= chain_reply.data;
      endcase
    end

    assign line_word0[j] = word0;
    assign line_word1[j] = word1;
    assign line_word2[j] = word2;
  end

  // reply tags, in request order
  assign reply_tag = tag_queue[tag_read_pointer];

  always_comb begin
    issue_tag.kind = TAG_NONE;
    issue_tag.field = '0;
    if (integrator_write || next_write) begin
      issue_tag.kind = TAG_NONE;
    end else if (update_done_pending) begin
      issue_tag.kind = TAG_DONE;
      issue_tag.field = {1'b0, compute_head};
    end else if (fetch_state == FETCH_STATUS) begin
      issue_tag.kind = TAG_STATUS;
    end else if (fetch_state == FETCH_SWEEP) begin
      issue_tag.kind = TAG_SWEEP;
    end else begin
      issue_tag.kind = TAG_LINE;
      issue_tag.field = {fetch_line, fetch_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
    end else begin
      if (next_request.valid) begin
        tag_write_pointer <= tag_write_pointer + 5'd1;
      end
      if (chain_reply.valid) begin
        tag_read_pointer <= tag_read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_request.valid) begin
      tag_queue[tag_write_pointer] <= issue_tag;
    end
  end

  // chain requests, pipeline write-back first
  assign integrator_write = sum_tag.valid && !sum_tag.solve_step && sum_tag.second && sum_tag.visited;
  assign update_done_grant = update_done_pending && !integrator_write && !next_write;
  assign fetch_grant = fetch_wants && !integrator_write && !next_write && !update_done_pending;

  always_comb begin
    next_request = '0;
    next_request.head = compute_head;
    if (integrator_write) begin
      next_request.valid = 1'b1;
      next_request.write = 1'b1;
      next_request.index = {LINE_STATE_BASE[9:7], sum_tag.line, INTEGRATOR_WORD};
      next_request.data = integrator_new;
    end else if (next_write) begin
      next_request.valid = 1'b1;
      next_request.write = 1'b1;
      next_request.index = {LINE_STATE_BASE[9:7], next_write_line, NEXT_WORD};
      next_request.data = next_center[next_write_line];
    end else if (update_done_pending) begin
      next_request.valid = 1'b1;
      next_request.write = 1'b1;
      next_request.index = UPDATE_DONE_INDEX;
      next_request.data = UPDATE_DONE_VALUE;
    end else if (fetch_grant) begin
      next_request.valid = 1'b1;
      next_request.head = (fetch_state == FETCH_STATUS) ? chosen_head : fetch_head;
      next_request.index = fetch_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      chain_request <= '0;
      next_write <= 1'b0;
      next_write_line <= '0;
      update_done_pending <= 1'b0;
    end else begin
      chain_request <= next_request;
      next_write <= integrator_write;
      next_write_line <= sum_tag.line;
      if (sum_tag.valid && !sum_tag.solve_step && sum_tag.second && sum_tag.line == 3'd7) begin
        update_done_pending <= 1'b1;
      end else if (update_done_grant) begin
        update_done_pending <= 1'b0;
      end
    end
  end

  // service sequence
  assign head_ready = status_received && sweep_received && !fetch_taken
                      && (fetch_state == FETCH_LINES || fetch_state == FETCH_HELD);
  assign compute_free = (compute_state == COMPUTE_IDLE)
                        || (compute_state == COMPUTE_SOLVE && solve_count == 6'(SOLVE_LAST));
  assign servo_start = head_ready && compute_free && !update_done_pending
                       && !(record_active && record_static);
  assign servo_line = servo_slot[3:1];
  assign servo_visited = compute_visited[servo_line];
  assign servo_issue = (compute_state == COMPUTE_SERVO) && line_ready[servo_line];
  assign servo_last = servo_issue && servo_slot == 4'd15;
  assign solve_allowed = !record_active && !(stream_reading && stream_head == compute_head);
  assign solve_start = solve_allowed && (servo_last || compute_state == COMPUTE_WAIT);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      compute_state <= COMPUTE_IDLE;
      compute_head <= '0;
      compute_pinv_bank <= 1'b0;
      servo_slot <= '0;
      solve_count <= '0;
    end else begin
      if (servo_start) begin
        compute_state <= COMPUTE_SERVO;
        compute_head <= fetch_head;
        compute_pinv_bank <= pinv_bank ^ pinv_change_pending;
        servo_slot <= '0;
      end else begin
        case (compute_state)
          COMPUTE_SERVO: begin
            if (servo_issue) begin
              servo_slot <= servo_slot + 4'd1;
            end
            if (servo_last) begin
              compute_state <= solve_start ? COMPUTE_SOLVE : COMPUTE_WAIT;
              solve_count <= '0;
            end
          end
          COMPUTE_WAIT: begin
            if (solve_start) begin
              compute_state <= COMPUTE_SOLVE;
              solve_count <= '0;
            end
          end
          COMPUTE_SOLVE: begin
            solve_count <= solve_count + 6'd1;
            if (solve_count == 6'(SOLVE_LAST)) begin
              compute_state <= COMPUTE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (servo_start) begin
      compute_visited <= fetch_visited;
      compute_sweep <= fetch_sweep;
    end
  end

  // pseudo-inverse words, coefficients on even counts and row offsets at 8r+7
  assign head_pinv_base = {compute_head, 4'b0000} + {2'b00, compute_head, 2'b00};

  always_comb begin
    pinv_request = '0;
    pinv_address = head_pinv_base + {3'b000, solve_count[5:1]};
    if (compute_state == COMPUTE_SOLVE) begin
      if (!solve_count[0] && solve_count <= 6'd30) begin
        pinv_request[compute_pinv_bank] = 1'b1;
      end else if (solve_count[2:0] == 3'd7 && solve_count <= 6'd31) begin
        pinv_request[compute_pinv_bank] = 1'b1;
        pinv_address = head_pinv_base + 8'd16 + {6'b000000, solve_count[4:3]};
      end
    end
  end

  assign pinv_data = pinv_read_data[32*compute_pinv_bank +: 32];

  always_ff @(posedge clk) begin
    if (compute_state == COMPUTE_SOLVE && pinv_read_valid[compute_pinv_bank]) begin
      if (solve_count[0]) begin
        coefficient <= pinv_data;
      end else begin
        row_offset <= pinv_data;
      end
    end
  end

  // operand selection
  assign solve_issue = (compute_state == COMPUTE_SOLVE) && solve_count >= 6'd4;
  assign coefficient_word = 4'(6'(solve_count - 6'd4) >> 1);
  assign coefficient_high = solve_count[0];
  assign solve_line = {coefficient_word[1:0], coefficient_high};

  always_comb begin
    issue_operation = '0;
    issue_a = servo_slot[0] ? servo_kp : servo_ki;
    issue_b = line_word0[servo_line];
    if (solve_issue) begin
      issue_operation.valid = 1'b1;
      issue_operation.solve_step = 1'b1;
      issue_operation.line = solve_line;
      issue_operation.row = coefficient_word[3:2];
      issue_operation.first = (solve_line == 3'd0);
      issue_operation.last = (solve_line == 3'd7);
      issue_a = coefficient_high ? coefficient[31:16] : coefficient[15:0];
      issue_b = deviation[solve_line];
    end else if (servo_issue) begin
      issue_operation.valid = servo_visited || servo_slot[0];
      issue_operation.second = servo_slot[0];
      issue_operation.visited = servo_visited;
      issue_operation.line = servo_line;
    end
  end

  // multiply-accumulate pipeline
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      operand_tag <= '0;
      byte_tag <= '0;
      partial_tag <= '0;
      half_tag <= '0;
      product_tag <= '0;
      sum_tag <= '0;
    end else begin
      operand_tag <= issue_operation;
      byte_tag <= operand_tag;
      partial_tag <= byte_tag;
      half_tag <= partial_tag;
      product_tag <= half_tag;
      sum_tag <= product_tag;
    end
  end

  // 8 x 8 byte products, because a wider product takes more than a cycle at the slow corner
  always_ff @(posedge clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
    for (int k = 0; k < 4; k++) begin
      byte_product[k] <= 18'($signed({1'b0, operand_a[7:0]})
                             * $signed({k == 3 ? operand_b[31] : 1'b0, operand_b[8*k +: 8]}));
      byte_product[4+k] <= 18'($signed(operand_a[15:8])
                               * $signed({k == 3 ? operand_b[31] : 1'b0, operand_b[8*k +: 8]}));
    end
    for (int k = 0; k < 4; k++) begin
      partial[k] <= {{7{byte_product[k][17]}}, byte_product[k]} + {byte_product[4+k][16:0], 8'h00};
    end
    half_low <= {{8{partial[0][24]}}, partial[0]} + {partial[1], 8'h00};
    half_high <= {{7{partial[2][24]}}, partial[2]} + {partial[3][23:0], 8'h00};
    product <= {half_high, 16'h0000} + {{15{half_low[32]}}, half_low};
  end

  // line words one stage ahead of their use
  always_ff @(posedge clk) begin
    line_integrator <= line_word1[half_tag.line];
    line_nominal <= line_word2[product_tag.line];
    line_next <= line_word0[product_tag.line];
  end

  // servo and accumulate
  assign integrator_sum = {line_integrator[31], line_integrator} + {product[47], product[47:16]};
  assign deviation_sum = {integrator_new[31], integrator_new} + {product[47], product[47:16]};

  always_ff @(posedge clk) begin
    if (product_tag.valid && !product_tag.solve_step && !product_tag.second) begin
      integrator_new <= saturate33(integrator_sum);
    end
    if (product_tag.valid && !product_tag.solve_step && product_tag.second) begin
      deviation_new <= saturate33(deviation_sum);
    end
    if (product_tag.valid && product_tag.solve_step) begin
      if (product_tag.first) begin
        accumulator <= {{3{product[47]}}, product};
      end else begin
        accumulator <= accumulator + {{3{product[47]}}, product};
      end
    end
  end

  // line results
  always_comb begin
    result_load = '0;
    line_consumed = '0;
    if (sum_tag.valid && !sum_tag.solve_step && sum_tag.second) begin
      result_load[sum_tag.line] = 1'b1;
      line_consumed[sum_tag.line] = 1'b1;
    end
  end

  always_comb begin
    if (sum_tag.visited) begin
      result_deviation = deviation_new;
      result_center = line_nominal + deviation_new;
    end else begin
      result_deviation = line_next - line_nominal;
      result_center = line_next;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : result_bank
    clock_gate gate (
      .clk         (clk),
      .enable      (result_load[j]),
      .test_enable (scan_en),
      .gated_clk   (result_clock[j])
    );

    logic [31:0] line_deviation;
    logic [31:0] line_center;

    always_ff @(posedge result_clock[j]) begin
      line_deviation <= result_deviation;
      line_center <= result_center;
    end

    assign deviation[j] = line_deviation;
    assign next_center[j] = line_center;
  end

  // row result
  assign result_sum = {{1{accumulator[50]}}, accumulator[50:16]} + {{4{row_offset[31]}}, row_offset};

  always_comb begin
    if (result_sum[35:31] != {5{result_sum[31]}}) begin
      result_saturated = result_sum[35] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      result_saturated = result_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_tag.valid && sum_tag.solve_step && sum_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_tag.valid && sum_tag.solve_step && sum_tag.last) begin
      result_value <= result_saturated;
      result_row <= sum_tag.row;
    end
  end

  // record writer
  assign record_static = record_count < 4'd12;

  always_comb begin
    record_word = 4'd0;
    record_data = compute_sweep;
    record_write = 1'b0;
    if (result_valid) begin
      record_write = 1'b1;
      record_word = {2'b00, result_row} + 4'd1;
      record_data = result_value;
    end else if (record_active && record_static) begin
      record_write = 1'b1;
      if (record_count == 4'd0) begin
        record_word = 4'd0;
        record_data = compute_sweep;
      end else if (record_count <= 4'd8) begin
        record_word = record_count + 4'd4;
        record_data = next_center[3'(record_count - 4'd1)];
      end else if (record_count == 4'd9) begin
        record_word = 4'd13;
        record_data = {24'h000000, compute_visited};
      end else begin
        record_word = record_count + 4'd4;
        record_data = '0;
      end
    end
  end

  always_comb begin
    snapshot_request = '0;
    if (record_write) begin
      snapshot_request[record_bank] = 1'b1;
    end
  end

  assign snapshot_address = {record_head, record_word};
  assign snapshot_write_data = record_data;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      record_active <= 1'b0;
      record_count <= '0;
      record_head <= '0;
      record_bank <= 1'b0;
    end else begin
      if (solve_start) begin
        record_active <= 1'b1;
        record_count <= '0;
        record_head <= compute_head;
        record_bank <= snapshot_write_bank;
      end else if (record_active) begin
        if (record_static && !result_valid) begin
          record_count <= record_count + 4'd1;
        end
        if (result_valid && result_row == 2'd3) begin
          record_active <= 1'b0;
        end
      end
    end
  end

  // the record is marked while the writer still holds the head, so the stream never takes the old one
  assign record_done = result_valid && result_row == 2'd3;

  // the stream is kept off the head from the last servo line on, so that no start of the record meets a stream start
  assign writer_active = record_active || compute_state == COMPUTE_WAIT
                         || (compute_state == COMPUTE_SERVO && servo_line == 3'd7);
  assign writer_head = record_active ? record_head : compute_head;

  // bank changes
  assign pinv_flip = pinv_change_pending && (compute_state == COMPUTE_IDLE || servo_start);
  assign exchange_now = snapshot_exchange_pending && !record_active && !solve_start;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pinv_bank <= 1'b0;
      pinv_change_pending <= 1'b0;
      snapshot_write_bank <= 1'b0;
      snapshot_exchange_pending <= 1'b0;
    end else begin
      if (pinv_flip) begin
        pinv_bank <= !pinv_bank;
        pinv_change_pending <= 1'b0;
      end else if (command_change_pinv) begin
        pinv_change_pending <= 1'b1;
      end
      if (exchange_now) begin
        snapshot_write_bank <= !snapshot_write_bank;
        snapshot_exchange_pending <= 1'b0;
      end else if (command_exchange_snapshot) begin
        snapshot_exchange_pending <= 1'b1;
      end
    end
  end

  assign busy = (|taken) || fetch_state != FETCH_IDLE || compute_state != COMPUTE_IDLE || record_active
                || update_done_pending || operand_tag.valid || partial_tag.valid || product_tag.valid
                || sum_tag.valid || result_valid;

endmodule
