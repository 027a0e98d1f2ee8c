`timescale 1ns/1ps
// Behavioural model of the 512 x 32 one-read-write, one-read SRAM macro.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // PORT 0
  // Inputs are taken at the rising edge, the array is written at the falling
  // edge, and read data follows the falling edge by 3 ns.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      if (!csb0 && web0) begin
        dout0 <= #1 32'bx;
      end
      csb0_q   <= csb0;
      web0_q   <= web0;
      wmask0_q <= wmask0;
      addr0_q  <= addr0;
      din0_q   <= din0;
    end else begin
      if (!csb0_q && !web0_q) begin
        if (wmask0_q[0]) begin
          mem[addr0_q][7:0] <= din0_q[7:0];
        end
        if (wmask0_q[1]) begin
          mem[addr0_q][15:8] <= din0_q[15:8];
        end
        if (wmask0_q[2]) begin
          mem[addr0_q][23:16] <= din0_q[23:16];
        end
        if (wmask0_q[3]) begin
          mem[addr0_q][31:24] <= din0_q[31:24];
        end
      end
      if (!csb0_q && web0_q) begin
        dout0 <= #3 mem[addr0_q];
      end
    end
  end

  // PORT 1
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      if (!csb1) begin
        dout1 <= #1 32'bx;
      end
      csb1_q  <= csb1;
      addr1_q <= addr1;
    end else begin
      if (!csb1_q) begin
        dout1 <= #3 mem[addr1_q];
      end
    end
  end

endmodule
