// Two-port 1024x32 work RAM macro with its functional and test pins
module ici_sram_1024x32_2p (
  input  wire        clk,

  input  wire        a_enable,
  input  wire        a_write,
  input  wire        a_read,
  input  wire [9:0]  a_address,
  input  wire [31:0] a_write_data,
  output wire [31:0] a_read_data,

  input  wire        b_enable,
  input  wire        b_write,
  input  wire        b_read,
  input  wire [9:0]  b_address,
  input  wire [31:0] b_write_data,
  output wire [31:0] b_read_data,

  input  wire        bist_mode,
  input  wire        bist_a_enable,
  input  wire        bist_a_write,
  input  wire        bist_a_read,
  input  wire [9:0]  bist_a_address,
  input  wire [31:0] bist_a_write_data,
  input  wire        bist_b_enable,
  input  wire        bist_b_write,
  input  wire        bist_b_read,
  input  wire [9:0]  bist_b_address,
  input  wire [31:0] bist_b_write_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
