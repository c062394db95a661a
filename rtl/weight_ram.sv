module weight_ram (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        prefetch_read,
  input  logic [8:0]  prefetch_address,
  input  logic        chain_request,
  input  logic        chain_write,
  input  logic [8:0]  chain_address,
  input  logic [31:0] chain_data,
  output logic [31:0] prefetch_word,
  output logic [31:0] chain_word
);

  logic        waiting;
  logic        waiting_write;
  logic [8:0]  waiting_address;
  logic [31:0] waiting_data;
  logic        defer;
  logic        select_n;
  logic        macro_select_n;
  logic        write_n;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic        read_prefetch;
  logic        read_chain;
  logic        macro_clk;
  logic        prefetch_clk;
  logic        chain_clk;
  logic [31:0] macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // a chain access behind a prefetch waits one cycle
  assign defer = chain_request & (prefetch_read | waiting);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      waiting_address <= '0;
      waiting_data <= '0;
    end else begin
      waiting <= defer | (waiting & prefetch_read);
      if (defer) begin
        waiting_write <= chain_write;
        waiting_address <= chain_address;
        waiting_data <= chain_data;
      end
    end
  end

  // port 0, prefetch first
  always_comb begin
    select_n = 1'b1;
    write_n = 1'b1;
    address = chain_address;
    write_data = chain_data;
    if (prefetch_read) begin
      select_n = 1'b0;
      address = prefetch_address;
    end else if (waiting) begin
      select_n = 1'b0;
      write_n = ~waiting_write;
      address = waiting_address;
      write_data = waiting_data;
    end else if (chain_request) begin
      select_n = 1'b0;
      write_n = ~chain_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_prefetch <= 1'b0;
      read_chain <= 1'b0;
    end else begin
      read_prefetch <= prefetch_read;
      read_chain <= ~select_n & write_n & ~prefetch_read;
    end
  end

  // The scan chains hold the registers in front of the macro, so the macro stays deselected while the
  // chains shift and while the core reset is asserted, and a scan load leaves its words as they were.
  assign macro_select_n = select_n | scan_en | ~core_reset_n;

  // The macro draws the same power on every clock edge, selected or not, so its clock runs only in
  // cycles with an access. Port 1 is unused and its clock is tied low.
  clock_gate macro_gate (
    .clk(clk),
    .enable(~macro_select_n),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0(macro_clk),
    .csb0(macro_select_n),
    .web0(write_n),
    .wmask0(4'hF),
    .addr0(address),
    .din0(write_data),
    .dout0(macro_data),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(port1_data)
  );

  // read data, captured on the rising edge after the read
  clock_gate prefetch_gate (
    .clk(clk),
    .enable(read_prefetch),
    .test_enable(scan_en),
    .gated_clk(prefetch_clk)
  );

  clock_gate chain_gate (
    .clk(clk),
    .enable(read_chain),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_word <= macro_data;
  end

  always_ff @(posedge chain_clk) begin
    chain_word <= macro_data;
  end

endmodule
