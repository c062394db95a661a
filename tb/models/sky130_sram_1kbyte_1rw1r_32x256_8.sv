module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8,
  parameter real READ_DELAY_NS = 3.0
) (
`ifdef USE_POWER_PINS
  inout              vccd1,
  inout              vssd1,
`endif
  input              clk0,
  input              csb0,
  input              web0,
  input  [3:0]       wmask0,
  input  [ADDRESS_BITS-1:0] addr0,
  input  [31:0]      din0,
  output logic [31:0] dout0,
  input              clk1,
  input              csb1,
  input  [ADDRESS_BITS-1:0] addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [WORDS];

  logic                    select0;
  logic                    write0;
  logic [3:0]              mask0;
  logic [ADDRESS_BITS-1:0] address0;
  logic [31:0]             data0;
  logic                    select1;
  logic [ADDRESS_BITS-1:0] address1;

  // inputs taken at the rising edge
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // write and read at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          memory[address0][8*b +: 8] = data0[8*b +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= #(READ_DELAY_NS) memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= #(READ_DELAY_NS) memory[address1];
    end
  end

endmodule
