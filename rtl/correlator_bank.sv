module correlator_bank (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic             bin_valid,
  input  logic             bin_last,
  input  logic [7:0]       bin_count,
  output logic             input_valid,
  output logic             input_last,
  input  logic             accept,
  input  logic [2:0]       accept_line,
  input  logic             accept_bank,
  input  logic             accept_first,
  input  logic             weight_fill,
  input  logic [31:0]      prefetch_word,
  output logic             ahead_valid,
  output logic [2:0]       ahead_line,
  output logic             ahead_bank,
  output logic             dwell_valid,
  output logic [2:0]       dwell_line,
  output logic             dwell_bank,
  output logic             dwell_first,
  output logic             dwell_overflow,
  output logic [3:0][31:0] dwell_sum
);

  logic [7:0]              input_count;
  logic                    weight_load;
  logic                    weight_clk;
  logic [31:0]             weight_word;
  logic                    partial_valid;
  logic                    partial_last;
  logic [2:0]              partial_line;
  logic                    partial_bank;
  logic                    partial_first;
  logic signed [3:0][11:0] partial_low;
  logic signed [3:0][11:0] partial_high;
  logic                    product_valid;
  logic                    product_last;
  logic [2:0]              product_line;
  logic                    product_bank;
  logic                    product_first;
  logic signed [3:0][15:0] product;
  logic                    load;
  logic [3:0][31:0]        total;
  logic [3:0]              saturated;

  // input register at the port
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= bin_valid;
      input_last <= bin_last;
    end
  end

  always_ff @(posedge clk) begin
    input_count <= bin_count;
  end

  // weight register, loaded as the first bin of the next dwell arrives
  assign weight_load = (input_valid & input_last & accept) | weight_fill;

  clock_gate weight_gate (
    .clk(clk),
    .enable(weight_load),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_word <= prefetch_word;
  end

  // multiply stage 1, nibble partial products
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= input_valid & accept;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_last <= input_last;
    partial_line <= accept_line;
    partial_bank <= accept_bank;
    partial_first <= accept_first;
    product_last <= partial_last;
    product_line <= partial_line;
    product_bank <= partial_bank;
    product_first <= partial_first;
  end

  for (genvar k = 0; k < 4; k++) begin : multiplier
    logic signed [11:0] weight;
    logic signed [11:0] count_low;
    logic signed [11:0] count_high;

    assign weight = {{4{weight_word[8*k+7]}}, weight_word[8*k+:8]};
    assign count_low = {8'd0, input_count[3:0]};
    assign count_high = {8'd0, input_count[7:4]};

    always_ff @(posedge clk) begin
      partial_low[k] <= weight * count_low;
      partial_high[k] <= weight * count_high;
    end

    // multiply stage 2
    always_ff @(posedge clk) begin
      product[k] <= {partial_high[k], 4'd0} + {{4{partial_low[k][11]}}, partial_low[k]};
    end
  end

  // dwell accumulators, loaded by the first bin
  for (genvar k = 0; k < 4; k++) begin : accumulator
    logic [31:0] addend;
    logic [31:0] sum;

    assign addend = {{16{product[k][15]}}, product[k]};
    assign sum = dwell_sum[k] + addend;
    assign saturated[k] = ~load & (dwell_sum[k][31] == addend[31]) & (sum[31] != addend[31]);

    always_comb begin
      if (load) begin
        total[k] = addend;
      end else if (saturated[k]) begin
        total[k] = {addend[31], {31{~addend[31]}}};
      end else begin
        total[k] = sum;
      end
    end

    always_ff @(posedge clk) begin
      if (product_valid) begin
        dwell_sum[k] <= total[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      load <= 1'b1;
      dwell_valid <= 1'b0;
      dwell_overflow <= 1'b0;
    end else begin
      dwell_valid <= product_valid & product_last;
      if (product_valid) begin
        load <= product_last;
        dwell_overflow <= (dwell_overflow & ~load) | (|saturated);
      end
    end
  end

  // the dwell that ends next, a cycle before dwell_valid
  assign ahead_valid = product_valid & product_last;
  assign ahead_line = product_line;
  assign ahead_bank = product_bank;

  always_ff @(posedge clk) begin
    dwell_line <= product_line;
    dwell_bank <= product_bank;
    dwell_first <= product_first;
  end

endmodule
