module hop_sequencer
  import tracking_pkg::LINES;
(
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   port_reset_n,
  input  logic [LINES-1:0]       line_enable,
  input  logic [5:0]             offset_last,
  input  logic [31:0]            offset_start,
  input  logic [31:0]            offset_step,
  input  logic [LINES-1:0][31:0] working,
  input  logic                   start,
  input  logic                   restart,
  input  logic                   advance,
  input  logic                   prefetch_read,
  output logic [2:0]             line,
  output logic                   sweep_last,
  output logic                   line_first,
  output logic [8:0]             prefetch_address,
  output logic                   tune_strobe,
  output logic [31:0]            tune_word
);

  logic [5:0]  index;
  logic [31:0] offset;
  logic [2:0]  prefetch_line;
  logic [5:0]  prefetch_index;
  logic [2:0]  first_line;
  logic [2:0]  line_after;
  logic [2:0]  prefetch_line_after;
  logic        last_line;
  logic        hop_pending;
  logic [31:0] word_sum;
  logic        word_valid;

  // enabled line order
  always_comb begin
    first_line = '0;
    last_line = 1'b1;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (line_enable[l]) begin
        first_line = 3'(l);
      end
    end
    line_after = first_line;
    prefetch_line_after = first_line;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (line_enable[l] && 3'(l) > line) begin
        line_after = 3'(l);
        last_line = 1'b0;
      end
      if (line_enable[l] && 3'(l) > prefetch_line) begin
        prefetch_line_after = 3'(l);
      end
    end
  end

  assign sweep_last = last_line & (index == offset_last);
  assign line_first = index == '0;
  assign prefetch_address = {prefetch_line, prefetch_index};

  // current hop
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      line <= '0;
      index <= '0;
      offset <= '0;
    end else if (start | restart) begin
      line <= first_line;
      index <= '0;
      offset <= offset_start;
    end else if (advance) begin
      if (index == offset_last) begin
        line <= line_after;
        index <= '0;
        offset <= offset_start;
      end else begin
        index <= index + 6'd1;
        offset <= offset + offset_step;
      end
    end
  end

  // prefetch pointer, two hops ahead while running
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      prefetch_line <= '0;
      prefetch_index <= '0;
    end else if (start) begin
      prefetch_line <= first_line;
      prefetch_index <= '0;
    end else if (prefetch_read) begin
      if (prefetch_index == offset_last) begin
        prefetch_line <= prefetch_line_after;
        prefetch_index <= '0;
      end else begin
        prefetch_index <= prefetch_index + 6'd1;
      end
    end
  end

  // tuning word
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hop_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      hop_pending <= start | restart | advance;
      word_valid <= hop_pending;
    end
  end

  always_ff @(posedge clk) begin
    word_sum <= working[line] + offset;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tune_word <= '0;
    end else if (word_valid) begin
      tune_word <= word_sum;
    end
  end

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      tune_strobe <= 1'b0;
    end else begin
      tune_strobe <= word_valid;
    end
  end

endmodule
