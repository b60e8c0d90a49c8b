// Butterfly lane: pre-adder, complex multiplier, post-adder, halving and saturation
//
// The IFFT subtracts before it multiplies and the FFT multiplies before it
// adds, so the lane has an adder on both sides of the multiplier, each with a
// bypass. The multiplier takes the difference (IFFT), the odd input (FFT) or
// the sum (last IFFT stage, by the ramp). Results come out five cycles after
// the input words, halved on odd stages and saturated to 16 bits.
module ici_transform_lane (
  input  wire        clk,
  input  wire        reset_n,

  // Stage controls, stable through a stage
  input  wire        inverse,
  input  wire        ramp,
  input  wire        halve,

  // Input words and twiddle, in the cycle after capture
  input  wire [31:0] word_a,
  input  wire [31:0] word_b,
  input  wire [31:0] table_word,
  input  wire [2:0]  octant,
  input  wire        exact,
  input  wire [15:0] rho,

  output wire [31:0] result_a,
  output wire [31:0] result_b
);

  // Pre-adder
  wire signed [16:0] a_re = {word_a[31], word_a[31:16]};
  wire signed [16:0] a_im = {word_a[15], word_a[15:0]};
  wire signed [16:0] b_re = {word_b[31], word_b[31:16]};
  wire signed [16:0] b_im = {word_b[15], word_b[15:0]};

  wire signed [16:0] sum_re = a_re + b_re;
  wire signed [16:0] sum_im = a_im + b_im;
  wire signed [16:0] difference_re = a_re - b_re;
  wire signed [16:0] difference_im = a_im - b_im;

  wire signed [16:0] upper_re = inverse ? sum_re : a_re;
  wire signed [16:0] upper_im = inverse ? sum_im : a_im;
  wire signed [16:0] lower_re = inverse ? difference_re : b_re;
  wire signed [16:0] lower_im = inverse ? difference_im : b_im;

  // Multiplier input mux
  wire multiply_upper = inverse && ramp;

  // Twiddle fold, or the ramp as a real coefficient
  wire [15:0] folded_cosine;
  wire [15:0] folded_sine;
  wire [1:0]  folded_rotation;

  ici_transform_twiddle_fold u_fold (
    .table_word (table_word),
    .octant     (octant),
    .conjugate  (!inverse),
    .cosine     (folded_cosine),
    .sine       (folded_sine),
    .rotation   (folded_rotation)
  );

  // Operand stage
  reg signed [16:0] operand_re;
  reg signed [16:0] operand_im;
  reg signed [16:0] pass_re;
  reg signed [16:0] pass_im;
  reg        [15:0] cosine;
  reg        [15:0] sine;
  reg               operand_exact;
  reg        [1:0]  rotation;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_re <= 17'sd0;
      operand_im <= 17'sd0;
      pass_re <= 17'sd0;
      pass_im <= 17'sd0;
      cosine <= 16'd0;
      sine <= 16'd0;
      operand_exact <= 1'b0;
      rotation <= 2'd0;
    end else begin
      operand_re <= multiply_upper ? upper_re : lower_re;
      operand_im <= multiply_upper ? upper_im : lower_im;
      pass_re <= multiply_upper ? lower_re : upper_re;
      pass_im <= multiply_upper ? lower_im : upper_im;
      cosine <= ramp ? rho : folded_cosine;
      sine <= ramp ? 16'd0 : folded_sine;
      operand_exact <= exact && !ramp;
      rotation <= folded_rotation;
    end
  end

  // Complex multiplier
  wire [18:0] product_re;
  wire [18:0] product_im;

  ici_transform_multiplier u_multiplier (
    .clk        (clk),
    .reset_n    (reset_n),
    .operand_re (operand_re),
    .operand_im (operand_im),
    .cosine     (cosine),
    .sine       (sine),
    .exact      (operand_exact),
    .rotation   (rotation),
    .product_re (product_re),
    .product_im (product_im)
  );

  // Pass-through delay matching the multiplier
  reg signed [16:0] pass_delay_re;
  reg signed [16:0] pass_delay_im;
  reg signed [16:0] pass_aligned_re;
  reg signed [16:0] pass_aligned_im;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_delay_re <= 17'sd0;
      pass_delay_im <= 17'sd0;
      pass_aligned_re <= 17'sd0;
      pass_aligned_im <= 17'sd0;
    end else begin
      pass_delay_re <= pass_re;
      pass_delay_im <= pass_im;
      pass_aligned_re <= pass_delay_re;
      pass_aligned_im <= pass_delay_im;
    end
  end

  // Post-adder
  wire signed [19:0] product_wide_re = {product_re[18], product_re};
  wire signed [19:0] product_wide_im = {product_im[18], product_im};
  wire signed [19:0] pass_wide_re = {{3{pass_aligned_re[16]}}, pass_aligned_re};
  wire signed [19:0] pass_wide_im = {{3{pass_aligned_im[16]}}, pass_aligned_im};

  reg signed [19:0] post_a_re;
  reg signed [19:0] post_a_im;
  reg signed [19:0] post_b_re;
  reg signed [19:0] post_b_im;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      post_a_re <= 20'sd0;
      post_a_im <= 20'sd0;
      post_b_re <= 20'sd0;
      post_b_im <= 20'sd0;
    end else if (!inverse) begin
      post_a_re <= pass_wide_re + product_wide_re;
      post_a_im <= pass_wide_im + product_wide_im;
      post_b_re <= pass_wide_re - product_wide_re;
      post_b_im <= pass_wide_im - product_wide_im;
    end else if (ramp) begin
      post_a_re <= product_wide_re;
      post_a_im <= product_wide_im;
      post_b_re <= pass_wide_re;
      post_b_im <= pass_wide_im;
    end else begin
      post_a_re <= pass_wide_re;
      post_a_im <= pass_wide_im;
      post_b_re <= product_wide_re;
      post_b_im <= product_wide_im;
    end
  end

  // Halving on odd stages, then saturation
  function [15:0] scale;
    input signed [19:0] value;
    input               shift;
    reg   signed [19:0] rounded;
    begin
      rounded = shift ? ((value + 20'sd1) >>> 1) : value;
      if (rounded > 20'sd32767) begin
        scale = 16'h7fff;
      end else if (rounded < -20'sd32768) begin
        scale = 16'h8000;
      end else begin
        scale = rounded[15:0];
      end
    end
  endfunction

  wire [31:0] scaled_a = {scale(post_a_re, halve), scale(post_a_im, halve)};
  wire [31:0] scaled_b = {scale(post_b_re, halve), scale(post_b_im, halve)};

  reg [31:0] output_a;
  reg [31:0] output_b;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_a <= 32'd0;
      output_b <= 32'd0;
    end else begin
      output_a <= scaled_a;
      output_b <= scaled_b;
    end
  end

  assign result_a = output_a;
  assign result_b = output_b;

endmodule
