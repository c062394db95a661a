module apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_reset_seen,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  // an access starts on apb_psel alone, so that one whose setup phase fell in the reset still completes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_seen,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic        done_error,
  input  logic [31:0] done_data
);

  logic        request_level;
  logic        waiting;
  logic        acknowledge_seen;
  logic        local_error;
  logic        start;
  logic        launch;
  logic        finish;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        held_write;

  logic        request_seen;
  logic        acknowledge_level;
  logic        busy;
  logic        armed;
  logic        take;
  logic        response_error;
  logic [31:0] response_data;

  // pclk side
  assign local_error = (apb_paddr[1:0] != 2'b00) || (apb_pwrite && (apb_pstrb != 4'hF));
  assign start = apb_psel && !waiting && !apb_pready;
  assign launch = start && !core_reset_seen && !local_error && !acknowledge_seen;
  assign finish = waiting && !core_reset_seen && acknowledge_seen;

  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      waiting <= 1'b0;
      request_level <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!waiting) begin
        if (start && (core_reset_seen || local_error)) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (launch) begin
          request_level <= 1'b1;
          waiting <= 1'b1;
        end
      end else if (core_reset_seen) begin
        request_level <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (acknowledge_seen) begin
        request_level <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
      end
    end
  end

  // held words carry no reset so that a reset never turns an access into one with cleared words
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_address <= apb_paddr;
      held_write_data <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk) begin
    if (finish && !response_error) begin
      apb_prdata <= response_data;
    end else begin
      apb_prdata <= '0;
    end
  end

  synchronizer acknowledge_synchronizer (
    .clk      (pclk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  synchronizer request_synchronizer (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // clk side
  // a request is taken only after it has been seen low once, so that a request left high
  // across a reset or a cancelled access is never taken twice
  assign take = request_seen && armed && !busy && !acknowledge_level && !apb_reset_seen;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      if (take) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end

      if (take) begin
        busy <= 1'b1;
      end else if (busy && access_done) begin
        busy <= 1'b0;
      end

      if (busy && access_done && request_seen && !armed && !apb_reset_seen) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      response_error <= done_error;
      response_data <= done_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= held_write;
      access_address <= held_address;
      access_data <= held_write_data;
    end
  end

endmodule
