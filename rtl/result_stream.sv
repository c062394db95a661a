module result_stream #(
  parameter int HEADS = 10
) (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          port_reset_n,
  input  logic          scan_en,

  input  logic          record_done,
  input  logic [3:0]    record_head,
  input  logic          record_bank,
  input  logic          writer_active,
  input  logic [3:0]    writer_head,
  output logic          reading,
  output logic [3:0]    reading_head,

  output logic [1:0]    snapshot_request,
  output logic [7:0]    snapshot_address,
  input  logic [1:0]    snapshot_grant,
  input  logic [1:0]    snapshot_read_valid,
  input  logic [63:0]   snapshot_read_data,

  output logic          res_tvalid,
  input  logic          res_tready,
  output logic [127:0]  res_tdata,
  output logic [3:0]    res_tid,

  output logic [31:0]   records_skipped,
  output logic [31:0]   records_sent
);

  logic [HEADS-1:0] pending;
  logic             beat_sent;
  logic [HEADS-1:0] pending_bank;
  logic [HEADS-1:0] eligible;
  logic [HEADS-1:0] start_mask;
  logic [HEADS-1:0] done_mask;
  logic [3:0]       next_head;
  logic             next_bank;
  logic             start;
  logic             in_flight;
  logic             reading_bank;
  logic [1:0]       issue_word;
  logic [1:0]       receive_word;
  logic             issue_grant;
  logic             word_valid;
  logic [31:0]      word_data;
  logic [95:0]      beat_low;
  logic             push;
  logic [127:0]     push_data;
  logic             output_free;
  logic             skid_valid;
  logic [127:0]     skid_data;
  logic [3:0]       skid_id;
  logic [3:0]       beat_id;
  logic             beat_clock;
  logic             skid_clock;
  logic             output_clock;
  logic             output_load;
  logic             skid_load;

  // selection, lowest pending head first
  always_comb begin
    eligible = pending;
    if (writer_active && writer_head < 4'(HEADS)) begin
      eligible[writer_head] = 1'b0;
    end
    next_head = '0;
    next_bank = 1'b0;
    for (int h = HEADS - 1; h >= 0; h--) begin
      if (eligible[h]) begin
        next_head = 4'(h);
        next_bank = pending_bank[h];
      end
    end
  end

  assign start = (|eligible) && !reading && !in_flight && !skid_valid;

  always_comb begin
    start_mask = '0;
    done_mask = '0;
    if (start) begin
      start_mask[next_head] = 1'b1;
    end
    if (record_done && record_head < 4'(HEADS)) begin
      done_mask[record_head] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending <= '0;
      pending_bank <= '0;
      records_skipped <= '0;
    end else begin
      pending <= (pending & ~start_mask) | done_mask;
      for (int h = 0; h < HEADS; h++) begin
        if (done_mask[h]) begin
          pending_bank[h] <= record_bank;
        end
      end
      if (|(done_mask & pending)) begin
        records_skipped <= records_skipped + 32'd1;
      end
    end
  end

  // record reader, words 1 to 4
  assign issue_grant = snapshot_grant[reading_bank];

  always_comb begin
    snapshot_request = '0;
    if (reading) begin
      snapshot_request[reading_bank] = 1'b1;
    end
  end

  assign snapshot_address = {reading_head, 2'b00, issue_word} + 8'd1;
  assign word_valid = snapshot_read_valid[reading_bank] && in_flight;
  assign word_data = snapshot_read_data[32*reading_bank +: 32];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      in_flight <= 1'b0;
      reading_head <= '0;
      reading_bank <= 1'b0;
      issue_word <= '0;
      receive_word <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        in_flight <= 1'b1;
        reading_head <= next_head;
        reading_bank <= next_bank;
        issue_word <= '0;
        receive_word <= '0;
      end else begin
        if (reading && issue_grant) begin
          issue_word <= issue_word + 2'd1;
          if (issue_word == 2'd3) begin
            reading <= 1'b0;
          end
        end
        if (word_valid) begin
          receive_word <= receive_word + 2'd1;
          if (receive_word == 2'd3) begin
            in_flight <= 1'b0;
          end
        end
      end
    end
  end

  clock_gate beat_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    case (receive_word)
      2'd0: beat_low[31:0] <= word_data;
      2'd1: beat_low[63:32] <= word_data;
      2'd2: beat_low[95:64] <= word_data;
      default: begin
      end
    endcase
  end

  assign push = word_valid && receive_word == 2'd3;
  assign push_data = {word_data, beat_low};
  assign beat_id = reading_head;

  // skid buffer and stream output
  assign output_free = !res_tvalid || res_tready;
  assign output_load = output_free && (skid_valid || push);
  assign skid_load = push && (skid_valid || !output_free);

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      res_tvalid <= 1'b0;
    end else if (output_free) begin
      res_tvalid <= skid_valid || push;
    end
  end

  // The count follows the handshake one cycle later, so that res_tready drives one flop and not the
  // count's carry, which its input budget leaves no time for.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= res_tvalid && res_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
      records_sent <= '0;
    end else begin
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
      if (beat_sent) begin
        records_sent <= records_sent + 32'd1;
      end
    end
  end

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_valid) begin
      res_tdata <= skid_data;
      res_tid <= skid_id;
    end else begin
      res_tdata <= push_data;
      res_tid <= beat_id;
    end
  end

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_id <= beat_id;
  end

endmodule
