// Single-port 512x32 twiddle table macro with its functional and test pins
module ici_sram_512x32 (
  input  wire        clk,

  input  wire        enable,
  input  wire        write,
  input  wire        read,
  input  wire [8:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data,

  input  wire        bist_mode,
  input  wire        bist_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [8:0]  bist_address,
  input  wire [31:0] bist_write_data
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
