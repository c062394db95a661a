module table_ram #(
  parameter int REQUESTERS = 3
) (
  input  logic                     clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,
  input  logic [REQUESTERS-1:0]    request,
  input  logic [REQUESTERS-1:0]    write,
  input  logic [8*REQUESTERS-1:0]  address,
  input  logic [32*REQUESTERS-1:0] write_data,
  output logic [REQUESTERS-1:0]    grant,
  output logic [REQUESTERS-1:0]    read_valid,
  output logic [31:0]              read_data
);

  logic                  selected_write;
  logic [7:0]            selected_address;
  logic [31:0]           selected_data;
  logic                  macro_clk;
  logic                  macro_select_n;
  logic                  access_select_n;
  logic                  macro_write_n;
  logic [7:0]            macro_address;
  logic [31:0]           macro_data;
  logic [31:0]           macro_read_data;
  logic [REQUESTERS-1:0] read_in_macro;
  logic [REQUESTERS-1:0] read_at_output;

  // fixed priority, requester 0 first
  always_comb begin
    grant = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (request[r] && ((request & ((REQUESTERS'(1) << r) - 1'b1)) == '0)) begin
        grant[r] = 1'b1;
      end
    end
  end

  always_comb begin
    selected_write = 1'b0;
    selected_address = '0;
    selected_data = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (grant[r]) begin
        selected_write = write[r];
        selected_address = address[8*r +: 8];
        selected_data = write_data[32*r +: 32];
      end
    end
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      macro_select_n <= 1'b1;
      macro_write_n <= 1'b1;
      macro_address <= '0;
      macro_data <= '0;
    end else begin
      macro_select_n <= !(|request);
      macro_write_n <= !selected_write;
      macro_address <= selected_address;
      macro_data <= selected_data;
    end
  end

  // read data tracking
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_in_macro <= '0;
      read_at_output <= '0;
      read_valid <= '0;
    end else begin
      read_in_macro <= grant & ~write;
      read_at_output <= read_in_macro;
      read_valid <= read_at_output;
    end
  end

  // the macro drives dout0 after the falling edge, so it is taken on the next rising edge
  always_ff @(posedge clk) begin
    if (|read_at_output) begin
      read_data <= macro_read_data;
    end
  end

  // The scan chains hold the registers in front of the macro, so the macro stays deselected while the
  // chains shift and while the core reset is asserted, and a scan load leaves its words as they were.
  assign access_select_n = macro_select_n | scan_en | ~core_reset_n;

  // The macro draws the same power on every clock edge, selected or not, so its clock runs only in
  // cycles with an access. Port 1 is unused and its clock is tied low.
  clock_gate macro_gate (
    .clk         (clk),
    .enable      (~access_select_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 memory (
    .clk0   (macro_clk),
    .csb0   (access_select_n),
    .web0   (macro_write_n),
    .wmask0 (4'hF),
    .addr0  (macro_address),
    .din0   (macro_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
