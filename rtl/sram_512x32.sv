// Wrapper of the 512 x 32 dual-port SRAM macro with active-high controls.
module sram_512x32 (
  input  logic        clock_write,
  input  logic        write_select,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data0,
  input  logic        clock_read,
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clock_write),
    .csb0   (~write_select),
    .web0   (~write_enable),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (read_data0),
    .clk1   (clock_read),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
