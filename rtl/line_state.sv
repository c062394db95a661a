module line_state
  import tracking_pkg::LINES;
  import tracking_pkg::NOMINAL_WORD;
  import tracking_pkg::WORKING_WORD;
  import tracking_pkg::NEXT_WORD;
  import tracking_pkg::INTEGRATOR_WORD;
  import tracking_pkg::SUM0_WORD;
  import tracking_pkg::SUM1_WORD;
  import tracking_pkg::FINISHED_SLOPE_WORD;
(
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   scan_en,
  input  logic                   ahead_valid,
  input  logic [2:0]             ahead_line,
  input  logic                   ahead_bank,
  input  logic                   dwell_valid,
  input  logic [2:0]             dwell_line,
  input  logic                   dwell_bank,
  input  logic                   dwell_first,
  input  logic                   dwell_overflow,
  input  logic [3:0][31:0]       dwell_sum,
  input  logic                   start,
  input  logic                   swap,
  input  logic                   write_enable,
  input  logic [2:0]             write_line,
  input  logic [3:0]             write_word,
  input  logic [31:0]            write_data,
  input  logic [2:0]             read_line,
  input  logic [3:0]             read_word,
  output logic [31:0]            read_data,
  input  logic [LINES-1:0]       overflow_clear,
  output logic [LINES-1:0][31:0] working,
  output logic                   current_bank,
  output logic [LINES-1:0]       visited_current,
  output logic [LINES-1:0]       visited_finished,
  output logic [LINES-1:0]       overflow
);

  logic [LINES-1:0][31:0]         nominal;
  logic [LINES-1:0][31:0]         next;
  logic [LINES-1:0][31:0]         integrator;
  logic [LINES-1:0][1:0]          visited;
  logic [LINES-1:0][1:0][3:0][31:0] sums;
  logic [3:0][31:0]               previous;
  logic [3:0][31:0]               updated;
  logic [3:0]                     saturated;
  logic                           write_nominal;
  logic                           write_next;
  logic                           write_integrator;
  logic                           previous_clk;
  logic [LINES-1:0]               read_line_select;
  logic [LINES-1:0][3:0]          read_word_held;
  logic [LINES-1:0][31:0]         line_word;

  // The sums of the line and bank whose dwell ends next are read a cycle ahead, so that the select
  // over the 16 sum words and the adders take a cycle each. A dwell that ends on the same line and
  // bank in that cycle passes its result on.
  clock_gate previous_gate (
    .clk(clk),
    .enable(ahead_valid),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (dwell_valid && dwell_line == ahead_line && dwell_bank == ahead_bank) begin
      previous <= updated;
    end else begin
      previous <= sums[ahead_line][ahead_bank];
    end
  end

  // the first dwell of a line in a sweep loads its sums

  for (genvar k = 0; k < 4; k++) begin : adder
    logic [31:0] sum;

    assign sum = previous[k] + dwell_sum[k];
    assign saturated[k] = ~dwell_first & (previous[k][31] == dwell_sum[k][31]) & (sum[31] != dwell_sum[k][31]);

    always_comb begin
      if (dwell_first) begin
        updated[k] = dwell_sum[k];
      end else if (saturated[k]) begin
        updated[k] = {dwell_sum[k][31], {31{~dwell_sum[k][31]}}};
      end else begin
        updated[k] = sum;
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : line_sums
    for (genvar b = 0; b < 2; b++) begin : bank_sums
      logic enable;
      logic gated_clk;
      logic [3:0][31:0] value;

      assign enable = dwell_valid & (dwell_line == 3'(l)) & (dwell_bank == 1'(b));

      clock_gate sum_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= updated;
      end

      assign sums[l][b] = value;
    end
  end

  // bank and visited bits
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      current_bank <= 1'b0;
    end else if (swap) begin
      current_bank <= ~current_bank;
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : line_flags
    for (genvar b = 0; b < 2; b++) begin : bank_flags
      logic clear;

      assign clear = (start & (current_bank == 1'(b))) | (swap & (current_bank != 1'(b)));

      always_ff @(posedge clk) begin
        if (!core_reset_n) begin
          visited[l][b] <= 1'b0;
        end else if (dwell_valid && dwell_line == 3'(l) && dwell_bank == 1'(b)) begin
          visited[l][b] <= 1'b1;
        end else if (clear) begin
          visited[l][b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        overflow[l] <= 1'b0;
      end else if (dwell_valid && dwell_line == 3'(l) && (dwell_overflow || (|saturated))) begin
        overflow[l] <= 1'b1;
      end else if (overflow_clear[l]) begin
        overflow[l] <= 1'b0;
      end
    end

    assign visited_current[l] = visited[l][current_bank];
    assign visited_finished[l] = visited[l][~current_bank];
  end

  // centers and integrators keep their value through a reset
  assign write_nominal = write_enable & (write_word == NOMINAL_WORD);
  assign write_next = write_enable & (write_word == NEXT_WORD);
  assign write_integrator = write_enable & (write_word == INTEGRATOR_WORD);

  for (genvar l = 0; l < LINES; l++) begin : centers
    logic nominal_clk;
    logic next_clk;
    logic integrator_clk;
    logic working_clk;

    // each word loads behind a clock gate of its own
    clock_gate nominal_gate (
      .clk(clk),
      .enable(write_nominal & (write_line == 3'(l))),
      .test_enable(scan_en),
      .gated_clk(nominal_clk)
    );

    clock_gate next_gate (
      .clk(clk),
      .enable(write_next & (write_line == 3'(l))),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    clock_gate integrator_gate (
      .clk(clk),
      .enable(write_integrator & (write_line == 3'(l))),
      .test_enable(scan_en),
      .gated_clk(integrator_clk)
    );

    clock_gate working_gate (
      .clk(clk),
      .enable(start | swap),
      .test_enable(scan_en),
      .gated_clk(working_clk)
    );

    always_ff @(posedge nominal_clk) begin
      nominal[l] <= write_data;
    end

    always_ff @(posedge next_clk) begin
      next[l] <= write_data;
    end

    always_ff @(posedge integrator_clk) begin
      integrator[l] <= write_data;
    end

    always_ff @(posedge working_clk) begin
      working[l] <= next[l];
    end
  end

  // Chain read, in the cycle after the request. The line is held as a one-hot select and the word
  // once for each line, so that no register drives the whole select.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      read_line_select[l] <= read_line == 3'(l);
      read_word_held[l] <= read_word;
    end
  end

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      case (read_word_held[l])
        NOMINAL_WORD: line_word[l] = nominal[l];
        WORKING_WORD: line_word[l] = working[l];
        NEXT_WORD: line_word[l] = next[l];
        INTEGRATOR_WORD: line_word[l] = integrator[l];
        FINISHED_SLOPE_WORD: line_word[l] = sums[l][~current_bank][0];
        default: line_word[l] = '0;
      endcase
      if (read_word_held[l][3:2] == SUM0_WORD[3:2]) begin
        line_word[l] = sums[l][0][read_word_held[l][1:0]];
      end
      if (read_word_held[l][3:2] == SUM1_WORD[3:2]) begin
        line_word[l] = sums[l][1][read_word_held[l][1:0]];
      end
    end
    read_data = '0;
    for (int l = 0; l < LINES; l++) begin
      if (read_line_select[l]) begin
        read_data = read_data | line_word[l];
      end
    end
  end

endmodule
