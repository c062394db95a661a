module tracking_head
  import tracking_pkg::LINES;
  import tracking_pkg::chain_request_t;
  import tracking_pkg::chain_reply_t;
  import tracking_pkg::NOMINAL_WORD;
  import tracking_pkg::NEXT_WORD;
  import tracking_pkg::INTEGRATOR_WORD;
  import tracking_pkg::FINISHED_SLOPE_WORD;
  import tracking_pkg::LINE_ENABLE_INDEX;
  import tracking_pkg::OFFSET_LAST_INDEX;
  import tracking_pkg::OFFSET_START_INDEX;
  import tracking_pkg::OFFSET_STEP_INDEX;
  import tracking_pkg::HEAD_STATUS_INDEX;
  import tracking_pkg::HEAD_FLAGS_INDEX;
  import tracking_pkg::SWEEP_COUNT_INDEX;
  import tracking_pkg::BIN_COUNT_INDEX;
  import tracking_pkg::IGNORED_BINS_INDEX;
  import tracking_pkg::UPDATE_DONE_INDEX;
#(
  parameter int HEAD = 0
) (
  input  logic           clk,
  input  logic           core_reset_n,
  input  logic           port_reset_n,
  input  logic           scan_en,
  input  logic           bin_valid,
  input  logic           bin_last,
  input  logic [7:0]     bin_count,
  output logic           tune_strobe,
  output logic [31:0]    tune_word,
  input  logic           run,
  output logic           running,
  output logic           update_request,
  input  chain_request_t request_in,
  output chain_request_t request_out,
  input  chain_reply_t   reply_in,
  output chain_reply_t   reply_out
);

  typedef struct packed {
    logic        host;
    logic        error;
    logic        weight;
  } reply_stage_t;

  logic [LINES-1:0]       line_enable;
  logic [5:0]             offset_last;
  logic [31:0]            offset_start;
  logic [31:0]            offset_step;
  logic [31:0]            sweep_count;
  logic [31:0]            accepted_bins;
  logic [31:0]            ignored_bins;
  logic                   overrun;

  logic                   run_previous;
  logic                   start_armed;
  logic                   accepting;
  logic                   held;
  logic                   stop_pending;
  logic [2:0]             raise_delay;
  logic [2:0]             start_stage;
  logic                   pending;
  logic                   busy;
  logic                   stopped;
  logic                   start;
  logic                   start_refused;
  logic                   dwell_end;
  logic                   advance;
  logic                   sweep_end;
  logic                   hold;
  logic                   release_hold;
  logic                   boundary;
  logic                   restart;
  logic                   stop;

  logic                   input_valid;
  logic                   input_last;
  logic [2:0]             line;
  logic                   sweep_last;
  logic                   line_first;
  logic [8:0]             prefetch_address;
  logic                   prefetch_read;
  logic [LINES-1:0][31:0] working;
  logic                   current_bank;
  logic [LINES-1:0]       visited_current;
  logic [LINES-1:0]       visited_finished;
  logic [LINES-1:0]       overflow;
  logic [LINES-1:0]       overflow_clear;
  logic                   ahead_valid;
  logic [2:0]             ahead_line;
  logic                   ahead_bank;
  logic                   dwell_valid;
  logic [2:0]             dwell_line;
  logic                   dwell_bank;
  logic                   dwell_first;
  logic                   dwell_overflow;
  logic [3:0][31:0]       dwell_sum;
  logic [31:0]            prefetch_word;
  logic [31:0]            chain_word;
  logic [31:0]            line_data;

  logic                   own;
  logic [9:0]             index;
  logic                   write;
  logic                   host;
  logic                   weight_access;
  logic                   line_access;
  logic                   access_error;
  logic                   write_accepted;
  logic [31:0]            register_data;
  logic [9:0]             read_index;
  logic                   read_zero;
  logic [3:0]             stage_valid;
  reply_stage_t [3:0]     stage;
  reply_stage_t           first_stage;
  logic [3:1][31:0]       stage_data;

  // run control
  assign pending = update_request | (|raise_delay);
  assign busy = running | pending;
  assign stopped = ~running & ~pending;
  assign start = stopped & start_armed & (|line_enable);
  assign start_refused = stopped & start_armed & ~(|line_enable);

  assign dwell_end = input_valid & input_last & accepting;
  assign advance = dwell_end & ~sweep_last;
  assign sweep_end = dwell_end & sweep_last;
  assign hold = sweep_end & pending;
  assign release_hold = held & ~pending;
  assign boundary = (sweep_end & ~pending) | release_hold;
  assign restart = boundary & run;
  assign stop = boundary & ~run;

  assign prefetch_read = dwell_end | start_stage[0] | start_stage[2];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      run_previous <= 1'b0;
      start_armed <= 1'b0;
    end else begin
      run_previous <= run;
      if (!run) begin
        start_armed <= 1'b0;
      end else if (!run_previous) begin
        start_armed <= 1'b1;
      end else if (start || start_refused) begin
        start_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      accepting <= 1'b0;
      held <= 1'b0;
      stop_pending <= 1'b0;
      raise_delay <= '0;
      start_stage <= '0;
    end else begin
      raise_delay <= {raise_delay[1:0], boundary};
      start_stage <= {start_stage[1:0], start};
      if (start) begin
        running <= 1'b1;
      end else if (stop_pending && raise_delay[2]) begin
        running <= 1'b0;
      end
      if (stop) begin
        stop_pending <= 1'b1;
      end else if (raise_delay[2]) begin
        stop_pending <= 1'b0;
      end
      // the word of the hop that just ended can still be in flight at a hold or stop, so it must not reopen the input
      if (hold || stop) begin
        accepting <= 1'b0;
      end else if (tune_strobe && !held && !stop_pending) begin
        accepting <= 1'b1;
      end
      if (hold) begin
        held <= 1'b1;
      end else if (release_hold) begin
        held <= 1'b0;
      end
    end
  end

  // the request rises once the last dwell of the sweep is in the finished bank
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      update_request <= 1'b0;
    end else if (raise_delay[2]) begin
      update_request <= 1'b1;
    end else if (write_accepted && index == UPDATE_DONE_INDEX) begin
      update_request <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sweep_count <= '0;
      accepted_bins <= '0;
      ignored_bins <= '0;
    end else begin
      if (boundary) begin
        sweep_count <= sweep_count + 32'd1;
      end
      if (input_valid && accepting) begin
        accepted_bins <= accepted_bins + 32'd1;
      end
      if (input_valid && !accepting) begin
        ignored_bins <= ignored_bins + 32'd1;
      end
    end
  end

  // units
  hop_sequencer sequencer (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .port_reset_n(port_reset_n),
    .line_enable(line_enable),
    .offset_last(offset_last),
    .offset_start(offset_start),
    .offset_step(offset_step),
    .working(working),
    .start(start),
    .restart(restart),
    .advance(advance),
    .prefetch_read(prefetch_read),
    .line(line),
    .sweep_last(sweep_last),
    .line_first(line_first),
    .prefetch_address(prefetch_address),
    .tune_strobe(tune_strobe),
    .tune_word(tune_word)
  );

  correlator_bank correlator (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .bin_valid(bin_valid),
    .bin_last(bin_last),
    .bin_count(bin_count),
    .input_valid(input_valid),
    .input_last(input_last),
    .accept(accepting),
    .accept_line(line),
    .accept_bank(current_bank),
    .accept_first(line_first),
    .weight_fill(start_stage[2]),
    .prefetch_word(prefetch_word),
    .ahead_valid(ahead_valid),
    .ahead_line(ahead_line),
    .ahead_bank(ahead_bank),
    .dwell_valid(dwell_valid),
    .dwell_line(dwell_line),
    .dwell_bank(dwell_bank),
    .dwell_first(dwell_first),
    .dwell_overflow(dwell_overflow),
    .dwell_sum(dwell_sum)
  );

  line_state lines (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .ahead_valid(ahead_valid),
    .ahead_line(ahead_line),
    .ahead_bank(ahead_bank),
    .dwell_valid(dwell_valid),
    .dwell_line(dwell_line),
    .dwell_bank(dwell_bank),
    .dwell_first(dwell_first),
    .dwell_overflow(dwell_overflow),
    .dwell_sum(dwell_sum),
    .start(start),
    .swap(boundary),
    .write_enable(write_accepted & line_access),
    .write_line(index[6:4]),
    .write_word(index[3:0]),
    .write_data(request_out.data),
    .read_line(index[6:4]),
    .read_word(index[3:0]),
    .read_data(line_data),
    .overflow_clear(overflow_clear),
    .working(working),
    .current_bank(current_bank),
    .visited_current(visited_current),
    .visited_finished(visited_finished),
    .overflow(overflow)
  );

  weight_ram weights (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .prefetch_read(prefetch_read),
    .prefetch_address(prefetch_address),
    .chain_request(own & weight_access),
    .chain_write(write),
    .chain_address(index[8:0]),
    .chain_data(request_out.data),
    .prefetch_word(prefetch_word),
    .chain_word(chain_word)
  );

  // chain node, whose request register also drives the weight macro
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request_out <= '0;
    end else begin
      request_out <= request_in;
    end
  end

  assign own = request_out.valid & (request_out.head == 4'(HEAD));
  assign index = request_out.index;
  assign write = request_out.write;
  assign host = request_out.host;
  assign weight_access = ~index[9];
  assign line_access = index[9:7] == 3'b100;

  // access rules
  always_comb begin
    access_error = 1'b1;
    if (weight_access) begin
      access_error = 1'b0;
    end else if (line_access) begin
      if (index[3:0] == NOMINAL_WORD || index[3:0] == NEXT_WORD || index[3:0] == INTEGRATOR_WORD) begin
        access_error = write & host & busy;
      end else if (index[3:0] <= FINISHED_SLOPE_WORD) begin
        access_error = write;
      end
    end else begin
      case (index)
        LINE_ENABLE_INDEX, OFFSET_LAST_INDEX, OFFSET_START_INDEX, OFFSET_STEP_INDEX: begin
          access_error = write & host & busy;
        end
        HEAD_STATUS_INDEX, SWEEP_COUNT_INDEX, BIN_COUNT_INDEX, IGNORED_BINS_INDEX: begin
          access_error = write;
        end
        HEAD_FLAGS_INDEX: begin
          access_error = 1'b0;
        end
        UPDATE_DONE_INDEX: begin
          access_error = host | ~write;
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // A register read takes the cycle after the request, on the registered index. A weight read needs the
  // node's first five cycles, a register read needs two, so the reply keeps its slot.
  always_comb begin
    register_data = '0;
    if (read_index[9:7] == 3'b100) begin
      register_data = line_data;
    end else begin
      case (read_index)
        LINE_ENABLE_INDEX: begin
          register_data = {24'd0, line_enable};
        end
        OFFSET_LAST_INDEX: begin
          register_data = {26'd0, offset_last};
        end
        OFFSET_START_INDEX: begin
          register_data = offset_start;
        end
        OFFSET_STEP_INDEX: begin
          register_data = offset_step;
        end
        HEAD_STATUS_INDEX: begin
          register_data = {8'd0, visited_finished, visited_current, 4'd0, held, current_bank, pending, running};
        end
        HEAD_FLAGS_INDEX: begin
          register_data = {23'd0, overrun, overflow};
        end
        SWEEP_COUNT_INDEX: begin
          register_data = sweep_count;
        end
        BIN_COUNT_INDEX: begin
          register_data = accepted_bins;
        end
        IGNORED_BINS_INDEX: begin
          register_data = ignored_bins;
        end
        default: begin
          register_data = '0;
        end
      endcase
    end
  end

  assign write_accepted = own & write & ~access_error;

  // head registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      line_enable <= '0;
      offset_last <= '0;
      offset_start <= '0;
      offset_step <= '0;
    end else if (write_accepted) begin
      if (index == LINE_ENABLE_INDEX) begin
        line_enable <= request_out.data[LINES-1:0];
      end
      if (index == OFFSET_LAST_INDEX) begin
        offset_last <= request_out.data[5:0];
      end
      if (index == OFFSET_START_INDEX) begin
        offset_start <= request_out.data;
      end
      if (index == OFFSET_STEP_INDEX) begin
        offset_step <= request_out.data;
      end
    end
  end

  assign overflow_clear = (write_accepted && index == HEAD_FLAGS_INDEX) ? request_out.data[LINES-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      overrun <= 1'b0;
    end else if (hold) begin
      overrun <= 1'b1;
    end else if (write_accepted && index == HEAD_FLAGS_INDEX && request_out.data[8]) begin
      overrun <= 1'b0;
    end
  end

  // reply pipeline, NODE_DELAY cycles from request_in to reply_out
  always_comb begin
    first_stage.host = host;
    first_stage.error = access_error;
    first_stage.weight = own & weight_access & ~write;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
      reply_out.valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], own};
      reply_out.valid <= stage_valid[3] | reply_in.valid;
    end
  end

  // a weight word is in chain_word by the fourth cycle, also behind a prefetch
  always_ff @(posedge clk) begin
    read_index <= index;
    read_zero <= write | access_error;
    stage[0] <= first_stage;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    stage_data[1] <= read_zero ? 32'd0 : register_data;
    stage_data[2] <= stage_data[1];
    stage_data[3] <= stage[2].weight ? chain_word : stage_data[2];
    if (stage_valid[3]) begin
      reply_out.host <= stage[3].host;
      reply_out.error <= stage[3].error;
      reply_out.data <= stage_data[3];
    end else begin
      reply_out.host <= reply_in.host;
      reply_out.error <= reply_in.error;
      reply_out.data <= reply_in.data;
    end
  end

endmodule
