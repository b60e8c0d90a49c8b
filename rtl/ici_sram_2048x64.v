// Symbol buffer macro with its pin flops, capture flops and test compare
module ici_sram_2048x64 (
  input  wire        clk,
  input  wire        reset_n,

  // Request, registered at the macro pins
  input  wire        enable,
  input  wire        write,
  input  wire        read,
  input  wire [10:0] address,
  input  wire [61:0] write_data,

  // Capture flops
  output wire [61:0] read_data,

  // Memory test
  input  wire        bist_mode,
  input  wire        bist_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [10:0] bist_address,
  input  wire        bist_data,
  input  wire        bist_check,
  input  wire        bist_expect,
  input  wire        bist_clear,
  output wire        bist_fail
);

  reg        pin_enable;
  reg        pin_write;
  reg        pin_read;
  reg [10:0] pin_address;
  reg [61:0] pin_data;
  reg [63:0] capture;
  reg        fail;
  wire [63:0] dout;

  // Pin flops
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      pin_address <= 11'd0;
      pin_data <= 62'd0;
    end else begin
      pin_enable <= enable;
      pin_write <= write;
      pin_read <= read;
      pin_address <= address;
      pin_data <= write_data;
    end
  end

  // The two spare bits are always written 0
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_address),
    .A_DIN       ({2'b00, pin_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Capture flops
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 64'd0;
    end else begin
      capture <= dout;
    end
  end

  // Test compare, one cycle after the capture
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && (capture != {64{bist_expect}})) begin
      fail <= 1'b1;
    end
  end

  assign read_data = capture[61:0];
  assign bist_fail = fail;

endmodule
