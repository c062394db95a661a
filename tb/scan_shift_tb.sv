module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CLK_PERIOD_NS = 9.615;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam int WARMUP_CYCLES = 4;
  localparam int EXTRA_SHIFTS = 32;
  localparam int MINIMUM_OVERLAP = 64;

  function automatic int longest_chain();
    int longest = 1;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int UNTRACED_SHIFTS = 2 * longest_chain() + EXTRA_SHIFTS;

  logic clk = 0;
  logic pclk = 0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int finished = 0;
  int failed = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;

  tracking_engine dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .bin_valid   ('0),
    .bin_last    ('0),
    .bin_count   ('0),
    .tune_strobe (),
    .tune_word   (),
    .raw_in_valid(1'b0),
    .raw_in_data ('0),
    .raw_out_valid(),
    .raw_out_data(),
    .res_tvalid  (),
    .res_tready  (1'b0),
    .res_tdata   (),
    .res_tid     ()
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int SHIFTS = LENGTH > 0 ? 2 * LENGTH + EXTRA_SHIFTS : UNTRACED_SHIFTS;
    localparam string CLOCK_NAME = CHAIN_CLOCK[chain] ? "pclk" : "clk";

    wire clock = CHAIN_CLOCK[chain] ? pclk : clk;
    logic data = 1'b0;
    logic pattern [SHIFTS];
    logic result [SHIFTS + 1];

    assign scan_in[chain] = data;

    // mismatches when scan_out repeats scan_in after delay shifts
    function automatic int mismatches(int delay, int stop_after);
      int count = 0;
      for (int shift = delay; shift <= SHIFTS && count < stop_after; shift++) begin
        if (result[shift] !== pattern[shift - delay]) begin
          count++;
        end
      end
      return count;
    endfunction

    initial begin
      logic [30:0] lfsr;
      int errors;
      int first;
      int measured;

      // prbs31, a seed of its own for each chain
      lfsr = 31'h1 + 31'(chain) * 31'h0123_4567;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[shift] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end

      // result[n] is sampled after n rising edges, so result[n] is pattern[n - LENGTH]
      repeat (WARMUP_CYCLES) @(negedge clock);
      data = pattern[0];
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        @(negedge clock);
        result[shift] = scan_out[chain];
        if (shift < SHIFTS) begin
          data = pattern[shift];
        end
      end

      errors = LENGTH > 0 ? mismatches(LENGTH, SHIFTS) : SHIFTS;
      if (errors == 0) begin
        $display("scan chain %0d on %s: %0d flops, pattern returned after %0d shifts, %0d bits checked", chain,
                 CLOCK_NAME, LENGTH, LENGTH, SHIFTS - LENGTH + 1);
      end else begin
        measured = 0;
        for (int delay = 1; delay <= SHIFTS - MINIMUM_OVERLAP && measured == 0; delay++) begin
          if (mismatches(delay, 1) == 0) begin
            measured = delay;
          end
        end
        if (LENGTH > 0) begin
          first = LENGTH;
          while (result[first] === pattern[first - LENGTH]) begin
            first++;
          end
          $error("scan chain %0d on %s: %0d of %0d bits differ after %0d shifts, first at shift %0d (%b for %b)",
                 chain, CLOCK_NAME, errors, SHIFTS - LENGTH + 1, LENGTH, first, result[first],
                 pattern[first - LENGTH]);
        end else begin
          $error("scan chain %0d on %s: no traced length", chain, CLOCK_NAME);
        end
        if (measured > 0) begin
          $display("scan chain %0d on %s: pattern returned after %0d shifts, traced length %0d", chain,
                   CLOCK_NAME, measured, LENGTH);
        end else begin
          $display("scan chain %0d on %s: pattern not returned after any of 1 to %0d shifts", chain, CLOCK_NAME,
                   SHIFTS - MINIMUM_OVERLAP);
        end
        failed++;
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failed == 0) begin
      $display("scan shift passed: %0d chains at %0.1f us", CHAINS, $realtime / 1000.0);
    end else begin
      $display("scan shift FAILED: %0d of %0d chains at %0.1f us", failed, CHAINS, $realtime / 1000.0);
    end
    $finish;
  end

  initial begin
    #((WARMUP_CYCLES + UNTRACED_SHIFTS + 16) * PCLK_PERIOD_NS);
    $fatal(1, "scan shift timed out with %0d of %0d chains finished", finished, CHAINS);
  end

endmodule
