// Stand-in for one work RAM macro's test pins, capture flops and compare
module work_stand_in (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  input  logic       a_men,
  input  logic       a_wen,
  input  logic       a_ren,
  input  logic [9:0] a_address,
  input  logic       a_data,
  input  logic       a_check,
  input  logic       a_expected,
  input  logic       b_men,
  input  logic       b_wen,
  input  logic       b_ren,
  input  logic [9:0] b_address,
  input  logic       b_data,
  input  logic       b_check,
  input  logic       b_expected,
  input  logic       clear,
  // Fault on the read data of one port (fault_port 0 for A, 1 for B)
  input  int         fault_kind,
  input  int         fault_port,
  input  int         fault_bit,
  input  logic [9:0] fault_address,
  input  logic       fault_value,
  output logic       fail,
  output int         a_reads,
  output int         a_writes,
  output int         b_reads,
  output int         b_writes
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;
  wire [9:0]  a_address_pin = (fault_kind == 2 && fault_port == 0) ? (a_address & ~(10'd1 << fault_bit)) : a_address;
  wire [9:0]  b_address_pin = (fault_kind == 2 && fault_port == 1) ? (b_address & ~(10'd1 << fault_bit)) : b_address;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (10'd0), .A_DIN (32'd0),
    .A_DLY (1'b1), .A_DOUT (a_dout), .A_BM ({32{1'b1}}),
    .A_BIST_CLK (clk), .A_BIST_EN (enable), .A_BIST_MEN (a_men), .A_BIST_WEN (a_wen),
    .A_BIST_REN (a_ren), .A_BIST_ADDR (a_address_pin), .A_BIST_DIN ({32{a_data}}),
    .A_BIST_BM ({32{1'b1}}),
    .B_CLK (clk), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (10'd0), .B_DIN (32'd0),
    .B_DLY (1'b1), .B_DOUT (b_dout), .B_BM ({32{1'b1}}),
    .B_BIST_CLK (clk), .B_BIST_EN (enable), .B_BIST_MEN (b_men), .B_BIST_WEN (b_wen),
    .B_BIST_REN (b_ren), .B_BIST_ADDR (b_address_pin), .B_BIST_DIN ({32{b_data}}),
    .B_BIST_BM ({32{1'b1}}));

  logic [9:0]  a_read_address;
  logic [9:0]  b_read_address;
  logic [31:0] a_capture;
  logic [31:0] b_capture;

  always @(posedge clk) begin
    if (enable && a_men && a_ren) begin
      a_read_address <= a_address;
    end
    if (enable && b_men && b_ren) begin
      b_read_address <= b_address;
    end
    a_capture <= a_dout;
    b_capture <= b_dout;
    if (fault_kind == 1 && fault_port == 0 && a_read_address == fault_address) begin
      a_capture[fault_bit] <= fault_value;
    end
    if (fault_kind == 1 && fault_port == 1 && b_read_address == fault_address) begin
      b_capture[fault_bit] <= fault_value;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (a_check && a_capture != {32{a_expected}} || b_check && b_capture != {32{b_expected}}) begin
      fail <= 1'b1;
    end
  end

  always @(posedge clk) begin
    // The first operation comes in the cycle of the clear
    if (clear) begin
      a_reads <= int'(enable & a_men & a_ren);
      a_writes <= int'(enable & a_men & a_wen);
      b_reads <= int'(enable & b_men & b_ren);
      b_writes <= int'(enable & b_men & b_wen);
    end else if (enable) begin
      a_reads <= a_reads + int'(a_men & a_ren);
      a_writes <= a_writes + int'(a_men & a_wen);
      b_reads <= b_reads + int'(b_men & b_ren);
      b_writes <= b_writes + int'(b_men & b_wen);
    end
  end

endmodule
