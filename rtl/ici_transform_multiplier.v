// Complex multiplier of a butterfly lane, two pipeline stages
//
// The coefficient is split into its high and low bytes. The first stage forms
// the real and imaginary sums of the high-byte products and of the low-byte
// products, and the second stage joins them, rounds away 15 fractional bits
// and leaves a 19-bit result. Quarter turns bypass the array as exact swaps
// and negations of the operand.
module ici_transform_multiplier (
  input  wire        clk,
  input  wire        reset_n,

  input  wire [16:0] operand_re,
  input  wire [16:0] operand_im,
  input  wire [15:0] cosine,
  input  wire [15:0] sine,
  input  wire        exact,
  input  wire [1:0]  rotation,

  output wire [18:0] product_re,
  output wire [18:0] product_im
);

  // Byte products
  wire signed [16:0] re = operand_re;
  wire signed [16:0] im = operand_im;
  wire signed [8:0]  cosine_high = {cosine[15], cosine[15:8]};
  wire signed [8:0]  cosine_low = {1'b0, cosine[7:0]};
  wire signed [8:0]  sine_high = {sine[15], sine[15:8]};
  wire signed [8:0]  sine_low = {1'b0, sine[7:0]};

  wire signed [26:0] real_high = re * cosine_high - im * sine_high;
  wire signed [26:0] real_low = re * cosine_low - im * sine_low;
  wire signed [26:0] imaginary_high = re * sine_high + im * cosine_high;
  wire signed [26:0] imaginary_low = re * sine_low + im * cosine_low;

  // Quarter-turn bypass
  wire signed [17:0] re_wide = {re[16], re};
  wire signed [17:0] im_wide = {im[16], im};
  reg  signed [17:0] rotated_re;
  reg  signed [17:0] rotated_im;
  always @* begin
    case (rotation)
      2'd0: begin
        rotated_re = re_wide;
        rotated_im = im_wide;
      end
      2'd1: begin
        rotated_re = -im_wide;
        rotated_im = re_wide;
      end
      2'd2: begin
        rotated_re = -re_wide;
        rotated_im = -im_wide;
      end
      default: begin
        rotated_re = im_wide;
        rotated_im = -re_wide;
      end
    endcase
  end

  // Stage 1
  reg signed [26:0] partial_real_high;
  reg signed [26:0] partial_real_low;
  reg signed [26:0] partial_imaginary_high;
  reg signed [26:0] partial_imaginary_low;
  reg signed [17:0] bypass_re;
  reg signed [17:0] bypass_im;
  reg               bypass;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_real_high <= 27'sd0;
      partial_real_low <= 27'sd0;
      partial_imaginary_high <= 27'sd0;
      partial_imaginary_low <= 27'sd0;
      bypass_re <= 18'sd0;
      bypass_im <= 18'sd0;
      bypass <= 1'b0;
    end else begin
      partial_real_high <= real_high;
      partial_real_low <= real_low;
      partial_imaginary_high <= imaginary_high;
      partial_imaginary_low <= imaginary_low;
      bypass_re <= rotated_re;
      bypass_im <= rotated_im;
      bypass <= exact;
    end
  end

  // Join the bytes and add the rounding constant
  wire signed [34:0] real_sum = {partial_real_high, 8'd0} + {{8{partial_real_low[26]}}, partial_real_low} + 35'sd16384;
  wire signed [34:0] imaginary_sum = {partial_imaginary_high, 8'd0} + {{8{partial_imaginary_low[26]}}, partial_imaginary_low} + 35'sd16384;

  // The rounding drops the fraction bits, and the top bit only repeats the sign
  wire unused_bits = &{real_sum[34], real_sum[14:0], imaginary_sum[34], imaginary_sum[14:0]};

  // Stage 2
  reg signed [18:0] result_re;
  reg signed [18:0] result_im;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_re <= 19'sd0;
      result_im <= 19'sd0;
    end else if (bypass) begin
      result_re <= {bypass_re[17], bypass_re};
      result_im <= {bypass_im[17], bypass_im};
    end else begin
      result_re <= real_sum[33:15];
      result_im <= imaginary_sum[33:15];
    end
  end

  assign product_re = result_re;
  assign product_im = result_im;

endmodule
