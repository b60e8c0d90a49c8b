// Output stage: Z = Y conj(H)/|H|^2 with a normalized reciprocal, into the demapper FIFO.
// Words come from a finished buffer in 2K and 4K and straight from the
// equalizer input in 8K. A word is issued only while the FIFO has room for it
// and for every word still in the pipeline, so dm_ready may stay low for any
// time. The pipeline has twelve stages from the input register to the FIFO.
module ici_output (
  input  wire        clk,
  input  wire        reset_n,

  // Configuration, stable while running
  input  wire        mode_8k,
  input  wire [11:0] last_carrier,

  // Symbol reads from the buffers
  input  wire        start,
  input  wire        hold,
  output wire        reading,
  output wire        read,
  output wire [11:0] read_carrier,
  output wire        read_done,
  input  wire [61:0] buffer_word,

  // Equalizer words in 8K
  input  wire        stream_valid,
  input  wire [61:0] stream_data,
  output wire        stream_take,

  // Demapper stream
  output wire        dm_valid,
  input  wire        dm_ready,
  output wire [41:0] dm_data,

  output wire        empty
);

  localparam [4:0] CAPACITY = 5'd17;

  // Credit over the pipeline and the FIFO
  reg  [4:0] outstanding;
  wire       credit = outstanding < CAPACITY;
  wire       delivered = dm_valid && dm_ready;

  // Symbol reads
  reg        active;
  reg [11:0] carrier;
  wire       issue_read = active && !hold && credit;
  wire       issue_take = mode_8k && stream_valid && credit;
  wire       issue = issue_read || issue_take;
  wire       final_read = issue_read && (carrier == last_carrier);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      carrier <= 12'd0;
    end else if (start) begin
      active <= 1'b1;
      carrier <= 12'd0;
    end else if (issue_read) begin
      if (final_read) begin
        active <= 1'b0;
      end
      carrier <= carrier + 12'd1;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= 5'd0;
    end else if (issue && !delivered) begin
      outstanding <= outstanding + 5'd1;
    end else if (!issue && delivered) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // Buffer data returns four cycles after the read
  reg [3:0] read_valid;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 4'd0;
    end else begin
      read_valid <= {read_valid[2:0], issue_read};
    end
  end

  // Stage 0: input register
  reg        stage0_valid;
  reg [61:0] stage0_word;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage0_valid <= 1'b0;
      stage0_word <= 62'd0;
    end else begin
      stage0_valid <= mode_8k ? issue_take : read_valid[3];
      stage0_word <= mode_8k ? stream_data : buffer_word;
    end
  end

  // Stage 1: partial products of P = Y conj(H) and of E = |H|^2
  wire signed [11:0] y_re = stage0_word[61:50];
  wire signed [11:0] y_im = stage0_word[49:38];
  wire signed [10:0] h_re = stage0_word[37:27];
  wire signed [10:0] h_im = stage0_word[26:16];
  wire signed [5:0] h_re_high = h_re[10:5];
  wire signed [5:0] h_re_low = $signed({1'b0, h_re[4:0]});
  wire signed [5:0] h_im_high = h_im[10:5];
  wire signed [5:0] h_im_low = $signed({1'b0, h_im[4:0]});

  reg               stage1_valid;
  reg [15:0]        stage1_tag;
  reg signed [17:0] yrhr_high;
  reg signed [17:0] yrhr_low;
  reg signed [17:0] yihi_high;
  reg signed [17:0] yihi_low;
  reg signed [17:0] yihr_high;
  reg signed [17:0] yihr_low;
  reg signed [17:0] yrhi_high;
  reg signed [17:0] yrhi_low;
  reg signed [16:0] hh_re_high;
  reg signed [16:0] hh_re_low;
  reg signed [16:0] hh_im_high;
  reg signed [16:0] hh_im_low;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_tag <= 16'd0;
      yrhr_high <= 18'sd0;
      yrhr_low <= 18'sd0;
      yihi_high <= 18'sd0;
      yihi_low <= 18'sd0;
      yihr_high <= 18'sd0;
      yihr_low <= 18'sd0;
      yrhi_high <= 18'sd0;
      yrhi_low <= 18'sd0;
      hh_re_high <= 17'sd0;
      hh_re_low <= 17'sd0;
      hh_im_high <= 17'sd0;
      hh_im_low <= 17'sd0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_tag <= stage0_word[15:0];
      yrhr_high <= y_re * h_re_high;
      yrhr_low <= y_re * h_re_low;
      yihi_high <= y_im * h_im_high;
      yihi_low <= y_im * h_im_low;
      yihr_high <= y_im * h_re_high;
      yihr_low <= y_im * h_re_low;
      yrhi_high <= y_re * h_im_high;
      yrhi_low <= y_re * h_im_low;
      hh_re_high <= h_re * h_re_high;
      hh_re_low <= h_re * h_re_low;
      hh_im_high <= h_im * h_im_high;
      hh_im_low <= h_im * h_im_low;
    end
  end

  // Stage 2: P and E
  wire [23:0] product_re = {yrhr_high[17], yrhr_high, 5'd0} + {{6{yrhr_low[17]}}, yrhr_low} + {yihi_high[17], yihi_high, 5'd0} + {{6{yihi_low[17]}}, yihi_low};
  wire [23:0] product_im = {yihr_high[17], yihr_high, 5'd0} + {{6{yihr_low[17]}}, yihr_low} - {yrhi_high[17], yrhi_high, 5'd0} - {{6{yrhi_low[17]}}, yrhi_low};
  wire [21:0] energy_re = {hh_re_high, 5'd0} + {{5{hh_re_low[16]}}, hh_re_low};
  wire [21:0] energy_im = {hh_im_high, 5'd0} + {{5{hh_im_low[16]}}, hh_im_low};

  reg               stage2_valid;
  reg [15:0]        stage2_tag;
  reg signed [23:0] stage2_p_re;
  reg signed [23:0] stage2_p_im;
  reg [21:0]        stage2_energy;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_tag <= 16'd0;
      stage2_p_re <= 24'sd0;
      stage2_p_im <= 24'sd0;
      stage2_energy <= 22'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_tag <= stage1_tag;
      stage2_p_re <= product_re;
      stage2_p_im <= product_im;
      stage2_energy <= energy_re + energy_im;
    end
  end

  // Stage 3: s = floor(log2 E) and the 12-bit mantissa m
  reg [4:0] exponent;
  integer   bit_index;
  always @(*) begin
    exponent = 5'd0;
    for (bit_index = 1; bit_index < 22; bit_index = bit_index + 1) begin
      if (stage2_energy[bit_index]) begin
        exponent = bit_index[4:0];
      end
    end
  end

  wire [21:0] normalized = stage2_energy << (5'd21 - exponent);
  wire        unused_bits = &normalized[9:0];

  reg               stage3_valid;
  reg [15:0]        stage3_tag;
  reg signed [23:0] stage3_p_re;
  reg signed [23:0] stage3_p_im;
  reg [4:0]         stage3_exponent;
  reg               stage3_zero;
  reg [11:0]        stage3_mantissa;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage3_tag <= 16'd0;
      stage3_p_re <= 24'sd0;
      stage3_p_im <= 24'sd0;
      stage3_exponent <= 5'd0;
      stage3_zero <= 1'b0;
      stage3_mantissa <= 12'd0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_tag <= stage2_tag;
      stage3_p_re <= stage2_p_re;
      stage3_p_im <= stage2_p_im;
      stage3_exponent <= exponent;
      stage3_zero <= stage2_energy == 22'd0;
      stage3_mantissa <= normalized[21:10];
    end
  end

  // Stages 4 to 9: reciprocal, with the rest of the word alongside
  wire [11:0] reciprocal;

  ici_output_reciprocal u_reciprocal (
    .clk      (clk),
    .reset_n  (reset_n),
    .divisor  (stage3_mantissa),
    .quotient (reciprocal)
  );

  wire [70:0] stage3_side = {stage3_valid, stage3_zero, stage3_exponent, stage3_tag, stage3_p_re, stage3_p_im};
  reg  [70:0] delay4;
  reg  [70:0] delay5;
  reg  [70:0] delay6;
  reg  [70:0] delay7;
  reg  [70:0] delay8;
  reg  [70:0] delay9;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay4 <= 71'd0;
      delay5 <= 71'd0;
      delay6 <= 71'd0;
      delay7 <= 71'd0;
      delay8 <= 71'd0;
      delay9 <= 71'd0;
    end else begin
      delay4 <= stage3_side;
      delay5 <= delay4;
      delay6 <= delay5;
      delay7 <= delay6;
      delay8 <= delay7;
      delay9 <= delay8;
    end
  end

  // Stage 10: partial products of P r, r split into two 6-bit halves
  wire               s9_valid = delay9[70];
  wire               s9_zero = delay9[69];
  wire [4:0]         s9_exponent = delay9[68:64];
  wire [15:0]        s9_tag = delay9[63:48];
  wire signed [23:0] s9_p_re = delay9[47:24];
  wire signed [23:0] s9_p_im = delay9[23:0];
  wire signed [6:0]  r_high = $signed({1'b0, reciprocal[11:6]});
  wire signed [6:0]  r_low = $signed({1'b0, reciprocal[5:0]});

  reg               stage10_valid;
  reg [15:0]        stage10_tag;
  reg [4:0]         stage10_exponent;
  reg               stage10_zero;
  reg signed [30:0] pr_re_high;
  reg signed [30:0] pr_re_low;
  reg signed [30:0] pr_im_high;
  reg signed [30:0] pr_im_low;
  reg [36:0]        round_bit;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage10_valid <= 1'b0;
      stage10_tag <= 16'd0;
      stage10_exponent <= 5'd0;
      stage10_zero <= 1'b0;
      pr_re_high <= 31'sd0;
      pr_re_low <= 31'sd0;
      pr_im_high <= 31'sd0;
      pr_im_low <= 31'sd0;
      round_bit <= 37'd0;
    end else begin
      stage10_valid <= s9_valid;
      stage10_tag <= s9_tag;
      stage10_exponent <= s9_exponent;
      stage10_zero <= s9_zero;
      pr_re_high <= s9_p_re * r_high;
      pr_re_low <= s9_p_re * r_low;
      pr_im_high <= s9_p_im * r_high;
      pr_im_low <= s9_p_im * r_low;
      round_bit <= 37'd2 << s9_exponent;
    end
  end

  // Stage 11: P r plus the rounding bit 2^(s+1)
  wire [36:0] rounded_re = {pr_re_high, 6'd0} + {{6{pr_re_low[30]}}, pr_re_low} + round_bit;
  wire [36:0] rounded_im = {pr_im_high, 6'd0} + {{6{pr_im_low[30]}}, pr_im_low} + round_bit;

  reg               stage11_valid;
  reg [15:0]        stage11_tag;
  reg [4:0]         stage11_exponent;
  reg               stage11_zero;
  reg signed [36:0] stage11_re;
  reg signed [36:0] stage11_im;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage11_valid <= 1'b0;
      stage11_tag <= 16'd0;
      stage11_exponent <= 5'd0;
      stage11_zero <= 1'b0;
      stage11_re <= 37'sd0;
      stage11_im <= 37'sd0;
    end else begin
      stage11_valid <= stage10_valid;
      stage11_tag <= stage10_tag;
      stage11_exponent <= stage10_exponent;
      stage11_zero <= stage10_zero;
      stage11_re <= rounded_re;
      stage11_im <= rounded_im;
    end
  end

  // Stage 12: shift by s+2 and saturate, into the FIFO
  function [12:0] saturate13;
    input signed [36:0] x;
    begin
      if (x > 37'sd4095) begin
        saturate13 = 13'h0fff;
      end else if (x < -37'sd4096) begin
        saturate13 = 13'h1000;
      end else begin
        saturate13 = x[12:0];
      end
    end
  endfunction

  wire [5:0] shift = {1'b0, stage11_exponent} + 6'd2;
  wire signed [36:0] shifted_re = stage11_re >>> shift;
  wire signed [36:0] shifted_im = stage11_im >>> shift;
  wire [12:0] z_re = stage11_zero ? 13'd0 : saturate13(shifted_re);
  wire [12:0] z_im = stage11_zero ? 13'd0 : saturate13(shifted_im);

  ici_output_fifo u_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .write      (stage11_valid),
    .write_data ({z_re, z_im, stage11_tag}),
    .dm_valid   (dm_valid),
    .dm_ready   (dm_ready),
    .dm_data    (dm_data)
  );

  assign reading = active;
  assign read = issue_read;
  assign read_carrier = carrier;
  assign read_done = final_read;
  assign stream_take = issue_take;
  assign empty = outstanding == 5'd0;

endmodule
