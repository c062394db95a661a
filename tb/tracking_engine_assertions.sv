module servo_solver_assertions (
  input logic       clk,
  input logic       core_reset_n,
  input logic       fetch_waiting,
  input logic [2:0] fetch_line,
  input logic       sum_valid,
  input logic       sum_solve_step,
  input logic       sum_second,
  input logic [2:0] sum_line
);

  // fetch wait on line 0
  always @(posedge clk) begin
    if (core_reset_n && fetch_waiting) begin
      assert (fetch_line == 3'd0)
        else $error("fetch_line is %0d in the fetch wait state, where it must be 0", fetch_line);
    end
  end

  // solve steps carry no second word
  always @(posedge clk) begin
    if (core_reset_n && sum_valid && sum_solve_step) begin
      assert (!sum_second)
        else $error("solve step of line %0d leaves the multiply pipeline marked as a second word", sum_line);
    end
  end

endmodule

module weight_ram_assertions (
  input logic clk,
  input logic core_reset_n,
  input logic prefetch_read,
  input logic chain_request
);

  logic       prefetch_before = 1'b0;
  logic [1:0] chain_before = 2'b00;

  // access spacing at port 0
  always @(posedge clk) begin
    if (core_reset_n) begin
      if (prefetch_read) begin
        assert (!prefetch_before)
          else $error("prefetches in two consecutive cycles");
      end
      if (chain_request) begin
        assert (chain_before == 2'b00)
          else $error("chain access %0d cycles after the previous one to this weight RAM",
                      chain_before[0] ? 1 : 2);
      end
      prefetch_before <= prefetch_read;
      chain_before <= {chain_before[0], chain_request};
    end else begin
      prefetch_before <= 1'b0;
      chain_before <= 2'b00;
    end
  end

endmodule

module assertion_plants (
  input logic clk,
  input logic rst_n
);

`ifdef PLANT
  string plant = "";

  // Registers are set for one cycle and then restored, because a released force would hold its value
  // until the register is next written. Forced nets are set back to 0 before their release, because
  // in Verilator a released net keeps its forced value until its driver changes.
  initial begin
    void'($value$plusargs("plant=%s", plant));
    wait (rst_n);
    case (plant)
      "fetch_line": begin
        // 3'd3 is FETCH_WAIT, which lasts longer than two cycles
        do @(negedge clk); while (dut.solver.fetch_state != 3'd3);
        dut.solver.fetch_line = 3'd5;
        @(negedge clk);
        dut.solver.fetch_line = 3'd0;
      end
      "solve_second": begin
        // valid, solve step and second word, line 2, neither first nor last, in an idle cycle
        repeat (100) @(negedge clk);
        dut.solver.sum_tag = 11'b111_0_010_00_0_0;
      end
      "prefetch_pair": begin
        repeat (100) @(negedge clk);
        force dut.head[0].unit.weights.prefetch_read = 1'b1;
        repeat (2) @(negedge clk);
        force dut.head[0].unit.weights.prefetch_read = 1'b0;
        @(negedge clk);
        release dut.head[0].unit.weights.prefetch_read;
      end
      "chain_pair": begin
        // reads only, so that the weights stay as written
        repeat (100) @(negedge clk);
        force dut.head[0].unit.weights.chain_write = 1'b0;
        force dut.head[0].unit.weights.chain_request = 1'b1;
        @(negedge clk);
        force dut.head[0].unit.weights.chain_request = 1'b0;
        @(negedge clk);
        force dut.head[0].unit.weights.chain_request = 1'b1;
        @(negedge clk);
        force dut.head[0].unit.weights.chain_request = 1'b0;
        @(negedge clk);
        release dut.head[0].unit.weights.chain_request;
        release dut.head[0].unit.weights.chain_write;
      end
      default: $error("no plant named '%s'", plant);
    endcase
  end
`endif

endmodule

// These binds reach inside the design, which sign-off's bench must not do, so only the project's own
// bench runs read this file. The netlists that sign-off simulates are flat and hold no target either.
bind servo_solver servo_solver_assertions solver_assertions (
  .clk            (clk),
  .core_reset_n   (core_reset_n),
  .fetch_waiting  (fetch_state == FETCH_WAIT),
  .fetch_line     (fetch_line),
  .sum_valid      (sum_tag.valid),
  .sum_solve_step (sum_tag.solve_step),
  .sum_second     (sum_tag.second),
  .sum_line       (sum_tag.line)
);

bind weight_ram weight_ram_assertions ram_assertions (
  .clk           (clk),
  .core_reset_n  (core_reset_n),
  .prefetch_read (prefetch_read),
  .chain_request (chain_request)
);

bind tracking_engine_tb assertion_plants plants (
  .clk   (clk),
  .rst_n (rst_n)
);
