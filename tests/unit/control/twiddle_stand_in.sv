// Stand-in for one twiddle table's test pins, capture flops and compare
module twiddle_stand_in (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  input  logic       men,
  input  logic       wen,
  input  logic       ren,
  input  logic [8:0] address,
  input  logic       data,
  input  logic       check,
  input  logic       expected,
  input  logic       clear,
  input  int         fault_kind,
  input  int         fault_bit,
  input  logic [8:0] fault_address,
  input  logic       fault_value,
  output logic       fail,
  output int         reads,
  output int         writes
);

  wire [31:0] dout;
  wire [8:0]  address_pin = (fault_kind == 2) ? (address & ~(9'd1 << fault_bit)) : address;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (9'd0), .A_DIN (32'd0),
    .A_DLY (1'b1), .A_DOUT (dout), .A_BM ({32{1'b1}}),
    .A_BIST_CLK (clk), .A_BIST_EN (enable), .A_BIST_MEN (men), .A_BIST_WEN (wen),
    .A_BIST_REN (ren), .A_BIST_ADDR (address_pin), .A_BIST_DIN ({32{data}}),
    .A_BIST_BM ({32{1'b1}}));

  logic [8:0]  read_address;
  logic [31:0] capture;

  always @(posedge clk) begin
    if (enable && men && ren) begin
      read_address <= address;
    end
    capture <= dout;
    if (fault_kind == 1 && read_address == fault_address) begin
      capture[fault_bit] <= fault_value;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check && capture != {32{expected}}) begin
      fail <= 1'b1;
    end
  end

  always @(posedge clk) begin
    // The first operation comes in the cycle of the clear
    if (clear) begin
      reads <= int'(enable & men & ren);
      writes <= int'(enable & men & wen);
    end else if (enable && men) begin
      reads <= reads + int'(ren);
      writes <= writes + int'(wen);
    end
  end

endmodule
