// Scan load on the netlist with known tables in every SRAM, which must be unchanged afterwards. The tables
// are written into the macro models' memory arrays and read back from them by hierarchical reference, not
// through the block's ports.
//
// The tester's sequence: test_mode and presetn high throughout, and both clocks at the 40 ns of shift mode.
// The chains shift with rst_n high, because in test mode rst_n reaches the asynchronous resets of the port
// strobes, which are on the chains. After the last shift rst_n falls, then scan_en, and a few cycles of both
// clocks run with rst_n still low. Capture cycles are not applied.
module scan_load_tb;

  `include "scan_chains.svh"
  `include "macros.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_SHIFTS = 32;
  localparam int EXIT_CYCLES = 4;
  localparam logic [31:0] SCAN_SEED = 32'h2f6b_91c3;
  localparam logic [31:0] TABLE_SEED = 32'h6a09_e667;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // twice the longest chain, so every flop holds scan data for at least a chain length of shifts
  localparam int SHIFTS = 2 * longest_chain() + EXTRA_SHIFTS;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  tracking_engine dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (1'b1),
    .scan_en     (scan_en),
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

  // one 40 ns cycle of both clocks, with pclk a quarter period behind clk and inputs changed while both are low
  task automatic cycle();
    #(PERIOD_NS / 4.0) clk = 1;
    #(PERIOD_NS / 8.0) pclk = 1;
    #(PERIOD_NS * 3.0 / 8.0) clk = 0;
    #(PERIOD_NS / 8.0) pclk = 0;
    #(PERIOD_NS / 8.0);
  endtask

  function automatic logic [31:0] table_word(int macro, int address);
    logic [31:0] value = TABLE_SEED ^ (32'(macro) * 32'h9e37_79b9) ^ (32'(address) * 32'h85eb_ca6b);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int changed_words [MACROS];

  // words that differ from the table in every macro
  function automatic int compare_tables();
    int total = 0;
    foreach (changed_words[macro]) begin
      changed_words[macro] = 0;
      for (int address = 0; address < MACRO_WORDS[macro]; address++) begin
        if (macro_word(macro, address) !== table_word(macro, address)) begin
          changed_words[macro]++;
        end
      end
      total += changed_words[macro];
    end
    return total;
  endfunction

  function automatic int first_changed(int macro);
    for (int address = 0; address < MACRO_WORDS[macro]; address++) begin
      if (macro_word(macro, address) !== table_word(macro, address)) begin
        return address;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] random;
    logic pattern [CHAINS][SHIFTS];
    int shift_errors [CHAINS];
    int words;
    int broken;
    int changed_in_shift;
    int changed;
    int macros_changed;
    int failed;

    failed = 0;
    broken = 0;
    words = 0;
    macros_changed = 0;

    // what the netlist gave
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $error("scan load: chain %0d has no traced length", chain);
        broken++;
      end
    end
    if (broken > 0) begin
      failed++;
    end
    if (MACROS != HEADS + 4) begin
      $error("scan load: %0d SRAM macros found, %0d expected at HEADS = %0d", MACROS, HEADS + 4, HEADS);
      failed++;
    end

    // tables, then a check that they landed in the arrays
    for (int macro = 0; macro < MACROS; macro++) begin
      if (MACRO_WORDS[macro] <= 0) begin
        $error("scan load: no word count for macro %0d", macro);
        failed++;
      end
      for (int address = 0; address < MACRO_WORDS[macro]; address++) begin
        set_macro_word(macro, address, table_word(macro, address));
      end
      words += MACRO_WORDS[macro];
    end
    if (words == 0 || compare_tables() != 0) begin
      $error("scan load: the tables could not be written into the macro models (%0d words)", words);
      failed++;
    end

    random = SCAN_SEED;
    foreach (pattern[chain, shift]) begin
      pattern[chain][shift] = next_random(random) >> 7 & 1;
    end

    // scan load with rst_n high; scan_out[chain] after shift n is the bit shifted in at n - LENGTH
    foreach (shift_errors[chain]) begin
      shift_errors[chain] = 0;
    end
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LENGTH[chain] > 0 && shift >= CHAIN_LENGTH[chain] &&
            scan_out[chain] !== pattern[chain][shift + 1 - CHAIN_LENGTH[chain]]) begin
          shift_errors[chain]++;
        end
      end
    end
    foreach (shift_errors[chain]) begin
      if (shift_errors[chain] > 0) begin
        $error("scan load: chain %0d returned %0d wrong bits of %0d", chain, shift_errors[chain],
               SHIFTS - CHAIN_LENGTH[chain]);
        failed++;
      end
    end
    changed_in_shift = compare_tables();

    // exit from shift under reset
    rst_n = 0;
    #(PERIOD_NS / 8.0) scan_en = 0;
    #(PERIOD_NS * 7.0 / 8.0);
    repeat (EXIT_CYCLES) cycle();
    changed = compare_tables();

    foreach (changed_words[macro]) begin
      if (changed_words[macro] > 0) begin
        macros_changed++;
        $display("macro %s: %0d of %0d words changed, first at address %0d", MACRO_NAME[macro],
                 changed_words[macro], MACRO_WORDS[macro], first_changed(macro));
      end
    end
    $display("scan load: %0d chains, %0d shifts of %0.0f ns, %0d clock cycles with rst_n low after scan_en fell",
             CHAINS, SHIFTS, PERIOD_NS, EXIT_CYCLES);
    $display("scan load: %0d words compared in %0d macros, %0d changed after the shift, %0d at the end", words,
             MACROS, changed_in_shift, changed);

    if (changed > 0) begin
      $error("scan load: %0d of %0d words changed in %0d of %0d macros", changed, words, macros_changed, MACROS);
      failed++;
    end
    if (failed == 0) begin
      $display("scan load passed: %0d words in %0d macros unchanged after %0d shifts on %0d chains", words, MACROS,
               SHIFTS, CHAINS);
    end else begin
      $display("scan load FAILED: %0d of %0d words changed in %0d of %0d macros, %0d checks failed", changed,
               words, macros_changed, MACROS, failed);
    end
    $finish;
  end

endmodule
