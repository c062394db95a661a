module raw_passthrough (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         raw_in_valid,
  input  logic [135:0] raw_in_data,
  output logic         raw_out_valid,
  output logic [135:0] raw_out_data
);

  logic         west_stage_valid;
  logic [135:0] west_stage_data;
  logic         east_stage_valid;
  logic [135:0] east_stage_data;

  // stage near west edge
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      west_stage_valid <= 1'b0;
    end else begin
      west_stage_valid <= raw_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_stage_data <= raw_in_data;
  end

  // stage near east edge
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      east_stage_valid <= 1'b0;
    end else begin
      east_stage_valid <= west_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_stage_data <= west_stage_data;
  end

  assign raw_out_valid = east_stage_valid;
  assign raw_out_data = east_stage_data;

endmodule
