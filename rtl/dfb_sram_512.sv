// One 32x512 SRAM with a read-write port 0 and a read port 1.
module dfb_sram_512 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Chip selects stay off in test mode so scan never writes the array
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(en0 & ~test_mode)),
    .web0   (~we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~(en1 & ~test_mode)),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
