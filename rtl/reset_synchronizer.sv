module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  reset_bypass test_bypass (
    .test_mode    (test_mode),
    .reset_in_n   (reset_in_n),
    .functional_n (sync_stage2),
    .reset_out_n  (reset_out_n)
  );

endmodule
