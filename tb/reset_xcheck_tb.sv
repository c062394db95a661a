module reset_xcheck_tb;

  localparam int HEADS = 6;
  localparam real CLK_PERIOD_NS = 9.615;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [15:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [HEADS-1:0] bin_valid = 0;
  logic [HEADS-1:0] bin_last = 0;
  logic [8*HEADS-1:0] bin_count = 0;
  wire [HEADS-1:0] tune_strobe;
  wire [32*HEADS-1:0] tune_word;
  logic raw_in_valid = 0;
  logic [135:0] raw_in_data = 0;
  wire raw_out_valid;
  wire [135:0] raw_out_data;
  wire res_tvalid;
  logic res_tready = 1;
  wire [127:0] res_tdata;
  wire [3:0] res_tid;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = 0;
  wire [16:0] scan_out;
  int errors = 0;
  bit checking = 0;
  logic [31:0] info;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;

  tracking_engine dut (.*);

  // control outputs between edges
  always @(negedge clk) begin
    if (checking && $isunknown({tune_strobe, res_tvalid, raw_out_valid})) begin
      errors++;
      $error("%0t: unknown clk control output: tune_strobe %b res_tvalid %b raw_out_valid %b", $realtime,
             tune_strobe, res_tvalid, raw_out_valid);
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      $error("%0t: unknown apb control output: apb_pready %b apb_pslverr %b", $realtime, apb_pready,
             apb_pslverr);
    end
  end

  initial begin
    #(RESET_NS + 3.0);
    checking = 1;
    rst_n = 1;
    presetn = 1;
    repeat (8) @(posedge pclk);

    // one read, so the bridge leaves idle once
    apb_paddr <= 16'hF000;
    apb_psel <= 1;
    @(posedge pclk);
    apb_penable <= 1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && $realtime < 20000.0);
    info = apb_prdata;
    apb_psel <= 0;
    apb_penable <= 0;
    repeat (16) @(posedge pclk);

    $display("reset_xcheck: ENGINE_INFO reads %h", info);
    if (errors == 0) $display("reset_xcheck: no unknown control output after reset");
    else $fatal(1, "reset_xcheck: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
