// SRAM test model for Icarus
`timescale 1ns / 1ps

// Follow the edges of the kit's OpenRAM model but leave out its read and write messages,
// which Icarus cannot elaborate. The array keeps the kit's name mem, which benches read.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [256];
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;

  // Register port 0 and blank its output
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #1 dout0   = 32'bx;
  end

  // Register port 1 and blank its output
  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #1 dout1  = 32'bx;
  end

  // Write port 0 by byte
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_reg[i]) begin
          mem[addr0_reg][8*i +: 8] = din0_reg[8*i +: 8];
        end
      end
    end
  end

  // Read port 0
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= #3 mem[addr0_reg];
    end
  end

  // Read port 1
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 mem[addr1_reg];
    end
  end

endmodule
