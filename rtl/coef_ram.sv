module coef_ram (
  input  logic        write_clk,
  input  logic        port0_select,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        read_clk,
  input  logic        port1_select,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (write_clk),
    .csb0   (!port0_select),
    .web0   (!port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (read_clk),
    .csb1   (!port1_select),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
