// 512x32 dual-port SRAM, port 0 read/write, port 1 read
module sram_512x32 (
  input  logic        clk0,
  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  // Read data leaves the macro after the falling edge; users capture it on
  // the next rising edge with no logic in between.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk0),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1),
    .csb1   (~cs1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
