module tracking_engine_extra_tb;

  localparam int HEADS = 6;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int ACCESS_LIMIT = 100;
  localparam real WATCHDOG_NS = 50000.0;

  localparam logic [15:0] ENGINE_INFO = 16'hF000;
  localparam logic [15:0] SERVO_KP = 16'hF010;
  localparam logic [15:0] SERVO_KI = 16'hF014;
  localparam logic [31:0] ENGINE_INFO_VALUE = {16'h4D54, 8'h01, 8'(HEADS)};

  // clocks and resets
  real period_ns = 9.615;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;

  // design, in test mode with the scan chains idle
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
  logic test_mode = 1;
  logic [16:0] scan_in = 0;
  wire [16:0] scan_out;

  tracking_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bin_valid(bin_valid),
    .bin_last(bin_last),
    .bin_count(bin_count),
    .tune_strobe(tune_strobe),
    .tune_word(tune_word),
    .raw_in_valid(raw_in_valid),
    .raw_in_data(raw_in_data),
    .raw_out_valid(raw_out_valid),
    .raw_out_data(raw_out_data),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tid(res_tid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  bit reset_applied = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // no head runs, so strobes stay low once the reset has acted
  always @(negedge clk) begin
    if (reset_applied && tune_strobe !== '0) fail($sformatf("tune_strobe %b with no head running", tune_strobe));
    if (reset_applied && res_tvalid !== 1'b0) fail("res_tvalid high with no record written");
  end

  // apb master
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    bit done;
    read_data = 'x;
    error = 1'bx;
    done = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    apb_penable <= 1;
    for (waits = 0; waits < ACCESS_LIMIT; waits++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        done = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    // a hung bridge stays hung, so the run ends at the first lost access
    if (!done) begin
      fail($sformatf("apb access to %h never completed", address));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic error;
    apb_transfer(0, address, 0, data, error);
    if (error !== 1'b0) fail($sformatf("%s: read of %h gave an error response", what, address));
    else if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("%s: write of %h to %h gave an error response", what, data, address));
  endtask

  task automatic expect_error(bit write, logic [15:0] address, string what);
    logic [31:0] data;
    logic error;
    apb_transfer(write, address, 32'h0000_5A5A, data, error);
    if (error !== 1'b1) fail($sformatf("%s: access to %h completed without an error", what, address));
    else if (!write && data !== '0) fail($sformatf("%s: error response from %h with read data %h", what, address, data));
  endtask

  // pass-through, two clk stages, valid only out of reset
  task automatic check_passthrough(bit in_reset, string what);
    logic [135:0] pattern;
    pattern = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
    @(negedge clk);
    raw_in_valid = 1;
    raw_in_data = pattern;
    @(negedge clk);
    raw_in_valid = 0;
    raw_in_data = ~pattern;
    @(negedge clk);
    if (in_reset) begin
      if (raw_out_valid !== 1'b0) fail($sformatf("%s: raw_out_valid high in reset", what));
    end else if (raw_out_valid !== 1'b1 || raw_out_data !== pattern) begin
      fail($sformatf("%s: raw_out %b %h, expected 1 %h", what, raw_out_valid, raw_out_data, pattern));
    end
    @(negedge clk);
    if (raw_out_valid !== 1'b0) fail($sformatf("%s: raw_out_valid held after one beat", what));
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($urandom(7));

    // both resets low with the clocks running
    repeat (RESET_PCLK_CYCLES + 2) @(posedge pclk);
    reset_applied = 1;

    // the apb side out of reset, the core still in reset
    @(negedge pclk);
    presetn = 1;
    repeat (2) @(posedge pclk);
    expect_error(0, ENGINE_INFO, "rst_n low in test mode");
    expect_error(1, SERVO_KP, "rst_n low in test mode");
    check_passthrough(1, "rst_n low in test mode");

    // rst_n reaches the core directly, with no synchronizer delay
    @(negedge clk);
    rst_n = 1;
    expect_read(ENGINE_INFO, ENGINE_INFO_VALUE, "rst_n high in test mode");
    expect_read(SERVO_KP, 32'h0, "reset value");
    expect_write(SERVO_KP, 32'h0000_A5C3, "rst_n high in test mode");
    expect_write(SERVO_KI, 32'h0000_3C5A, "rst_n high in test mode");
    expect_read(SERVO_KP, 32'h0000_A5C3, "gain written in test mode");
    expect_read(SERVO_KI, 32'h0000_3C5A, "gain written in test mode");
    check_passthrough(0, "rst_n high in test mode");

    // a second core reset in test mode clears the gains
    @(negedge clk);
    rst_n = 0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    expect_error(0, SERVO_KP, "rst_n low again in test mode");
    check_passthrough(1, "rst_n low again in test mode");
    @(negedge clk);
    rst_n = 1;
    expect_read(SERVO_KP, 32'h0, "gain after a core reset in test mode");
    expect_read(SERVO_KI, 32'h0, "gain after a core reset in test mode");
    expect_read(ENGINE_INFO, ENGINE_INFO_VALUE, "after a core reset in test mode");
    check_passthrough(0, "after a core reset in test mode");

    $display("test mode resets: %0d errors, %0d cycles", errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
