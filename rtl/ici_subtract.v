// Subtract-and-decide: Y' = Y - ICI and a new decision for every active carrier.
// Carrier c is read from the work buffer and its ICI from the work RAM in the
// same cycle, and the word is written back nine cycles later. The length is
// odd, so the even and odd macros alternate between read and write. The slicer
// compares 2048 P with multiples of kq E, which needs no divider.
module ici_subtract (
  input  wire        clk,
  input  wire        reset_n,

  // Configuration, stable while busy
  input  wire        mode_4k,
  input  wire [1:0]  constellation,
  input  wire [11:0] last_carrier,

  // Pass control
  input  wire        start,
  output wire        busy,
  output wire        done,

  // Reads of the work buffer and the work RAM
  output wire        read,
  output wire [11:0] read_carrier,
  input  wire [61:0] word,
  input  wire [31:0] ici,

  // Write-back
  output wire        write,
  output wire [11:0] write_carrier,
  output wire [61:0] write_data
);

  // Read sequence
  reg        active;
  reg [11:0] carrier;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      carrier <= 12'd0;
    end else if (start) begin
      active <= 1'b1;
      carrier <= 12'd0;
    end else if (active) begin
      if (carrier == last_carrier) begin
        active <= 1'b0;
      end
      carrier <= carrier + 12'd1;
    end
  end

  reg [3:0] tag_valid;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], active};
    end
  end

  // Stage 1: ICI rounded to the received scale, Y' and the squares of H
  wire signed [11:0] y_re = word[61:50];
  wire signed [11:0] y_im = word[49:38];
  wire signed [10:0] h_re = word[37:27];
  wire signed [10:0] h_im = word[26:16];
  wire signed [15:0] ici_re = ici[31:16];
  wire signed [15:0] ici_im = ici[15:0];

  // The transforms leave the ICI scaled by 2^(16-L)
  wire signed [16:0] ici_re_sum = ici_re + (mode_4k ? 17'sd8 : 17'sd16);
  wire signed [16:0] ici_im_sum = ici_im + (mode_4k ? 17'sd8 : 17'sd16);
  wire signed [12:0] ici_re_round = mode_4k ? ici_re_sum[16:4] : {ici_re_sum[16], ici_re_sum[16:5]};
  wire signed [12:0] ici_im_round = mode_4k ? ici_im_sum[16:4] : {ici_im_sum[16], ici_im_sum[16:5]};
  wire               unused_bits = &{ici_re_sum[3:0], ici_im_sum[3:0]};
  wire signed [13:0] y_new_re_wide = $signed({{2{y_re[11]}}, y_re}) - $signed({ici_re_round[12], ici_re_round});
  wire signed [13:0] y_new_im_wide = $signed({{2{y_im[11]}}, y_im}) - $signed({ici_im_round[12], ici_im_round});

  function signed [11:0] saturate12;
    input signed [13:0] x;
    begin
      if (x > 14'sd2047) begin
        saturate12 = 12'sd2047;
      end else if (x < -14'sd2048) begin
        saturate12 = -12'sd2048;
      end else begin
        saturate12 = x[11:0];
      end
    end
  endfunction

  wire signed [11:0] y_new_re = saturate12(y_new_re_wide);
  wire signed [11:0] y_new_im = saturate12(y_new_im_wide);

  wire signed [5:0] h_re_high = h_re[10:5];
  wire signed [5:0] h_re_low = $signed({1'b0, h_re[4:0]});
  wire signed [5:0] h_im_high = h_im[10:5];
  wire signed [5:0] h_im_low = $signed({1'b0, h_im[4:0]});

  reg               stage1_valid;
  reg signed [11:0] stage1_y_re;
  reg signed [11:0] stage1_y_im;
  reg [37:0]        stage1_rest;
  reg signed [16:0] hh_re_high;
  reg signed [16:0] hh_re_low;
  reg signed [16:0] hh_im_high;
  reg signed [16:0] hh_im_low;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_y_re <= 12'sd0;
      stage1_y_im <= 12'sd0;
      stage1_rest <= 38'd0;
      hh_re_high <= 17'sd0;
      hh_re_low <= 17'sd0;
      hh_im_high <= 17'sd0;
      hh_im_low <= 17'sd0;
    end else begin
      stage1_valid <= tag_valid[3];
      stage1_y_re <= y_new_re;
      stage1_y_im <= y_new_im;
      stage1_rest <= word[37:0];
      hh_re_high <= h_re * h_re_high;
      hh_re_low <= h_re * h_re_low;
      hh_im_high <= h_im * h_im_high;
      hh_im_low <= h_im * h_im_low;
    end
  end

  // Stage 2: partial products of P = Y' conj(H), and E = |H|^2
  wire signed [10:0] s1_h_re = stage1_rest[37:27];
  wire signed [10:0] s1_h_im = stage1_rest[26:16];
  wire signed [5:0] s1_h_re_high = s1_h_re[10:5];
  wire signed [5:0] s1_h_re_low = $signed({1'b0, s1_h_re[4:0]});
  wire signed [5:0] s1_h_im_high = s1_h_im[10:5];
  wire signed [5:0] s1_h_im_low = $signed({1'b0, s1_h_im[4:0]});

  wire [21:0] energy_re = {hh_re_high, 5'd0} + {{5{hh_re_low[16]}}, hh_re_low};
  wire [21:0] energy_im = {hh_im_high, 5'd0} + {{5{hh_im_low[16]}}, hh_im_low};
  wire [21:0] energy_sum = energy_re + energy_im;

  reg               stage2_valid;
  reg [61:0]        stage2_word;
  reg signed [17:0] yrhr_high;
  reg signed [17:0] yrhr_low;
  reg signed [17:0] yihi_high;
  reg signed [17:0] yihi_low;
  reg signed [17:0] yihr_high;
  reg signed [17:0] yihr_low;
  reg signed [17:0] yrhi_high;
  reg signed [17:0] yrhi_low;
  reg [21:0]        stage2_energy;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_word <= 62'd0;
      yrhr_high <= 18'sd0;
      yrhr_low <= 18'sd0;
      yihi_high <= 18'sd0;
      yihi_low <= 18'sd0;
      yihr_high <= 18'sd0;
      yihr_low <= 18'sd0;
      yrhi_high <= 18'sd0;
      yrhi_low <= 18'sd0;
      stage2_energy <= 22'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_word <= {stage1_y_re, stage1_y_im, stage1_rest};
      yrhr_high <= stage1_y_re * s1_h_re_high;
      yrhr_low <= stage1_y_re * s1_h_re_low;
      yihi_high <= stage1_y_im * s1_h_im_high;
      yihi_low <= stage1_y_im * s1_h_im_low;
      yihr_high <= stage1_y_im * s1_h_re_high;
      yihr_low <= stage1_y_im * s1_h_re_low;
      yrhi_high <= stage1_y_re * s1_h_im_high;
      yrhi_low <= stage1_y_re * s1_h_im_low;
      stage2_energy <= energy_sum;
    end
  end

  // Stage 3: P, and four-bit partial products of kq E and 3 kq E
  wire [23:0] product_re = {yrhr_high[17], yrhr_high, 5'd0} + {{6{yrhr_low[17]}}, yrhr_low} + {yihi_high[17], yihi_high, 5'd0} + {{6{yihi_low[17]}}, yihi_low};
  wire [23:0] product_im = {yihr_high[17], yihr_high, 5'd0} + {{6{yihr_low[17]}}, yihr_low} - {yrhi_high[17], yrhi_high, 5'd0} - {{6{yrhi_low[17]}}, yrhi_low};

  // Slicer scales kq and 3 kq, registered so the multipliers start from flops
  reg [11:0] scale;
  reg [13:0] scale3;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scale <= 12'd0;
      scale3 <= 14'd0;
    end else begin
      case (constellation)
        2'd0: begin
          scale <= 12'd2896;
          scale3 <= 14'd8688;
        end
        2'd1: begin
          scale <= 12'd1295;
          scale3 <= 14'd3885;
        end
        default: begin
          scale <= 12'd632;
          scale3 <= 14'd1896;
        end
      endcase
    end
  end

  reg               stage3_valid;
  reg [61:0]        stage3_word;
  reg signed [23:0] stage3_p_re;
  reg signed [23:0] stage3_p_im;
  reg [25:0]        threshold_part0;
  reg [25:0]        threshold_part1;
  reg [25:0]        threshold_part2;
  reg [25:0]        threshold3_part0;
  reg [25:0]        threshold3_part1;
  reg [25:0]        threshold3_part2;
  reg [23:0]        threshold3_part3;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage3_word <= 62'd0;
      stage3_p_re <= 24'sd0;
      stage3_p_im <= 24'sd0;
      threshold_part0 <= 26'd0;
      threshold_part1 <= 26'd0;
      threshold_part2 <= 26'd0;
      threshold3_part0 <= 26'd0;
      threshold3_part1 <= 26'd0;
      threshold3_part2 <= 26'd0;
      threshold3_part3 <= 24'd0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_word <= stage2_word;
      stage3_p_re <= product_re;
      stage3_p_im <= product_im;
      threshold_part0 <= stage2_energy * scale[3:0];
      threshold_part1 <= stage2_energy * scale[7:4];
      threshold_part2 <= stage2_energy * scale[11:8];
      threshold3_part0 <= stage2_energy * scale3[3:0];
      threshold3_part1 <= stage2_energy * scale3[7:4];
      threshold3_part2 <= stage2_energy * scale3[11:8];
      threshold3_part3 <= stage2_energy * scale3[13:12];
    end
  end

  // Stage 4: thresholds T = kq E and 3T, and 2048 P folded to one sign
  wire [34:0] threshold_sum = {1'b0, threshold_part2, 8'd0} + {5'd0, threshold_part1, 4'd0} + {9'd0, threshold_part0};
  wire [35:0] threshold3_sum = {threshold3_part3, 12'd0} + {2'd0, threshold3_part2, 8'd0} + {6'd0, threshold3_part1, 4'd0} + {10'd0, threshold3_part0};

  reg        stage4_valid;
  reg [61:0] stage4_word;
  reg        sign_re;
  reg        sign_im;
  reg [34:0] folded_re;
  reg [34:0] folded_im;
  reg [34:0] threshold1;
  reg [35:0] threshold3;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage4_word <= 62'd0;
      sign_re <= 1'b0;
      sign_im <= 1'b0;
      folded_re <= 35'd0;
      folded_im <= 35'd0;
      threshold1 <= 35'd0;
      threshold3 <= 36'd0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_word <= stage3_word;
      sign_re <= stage3_p_re[23];
      sign_im <= stage3_p_im[23];
      folded_re <= {stage3_p_re, 11'd0} ^ {35{stage3_p_re[23]}};
      folded_im <= {stage3_p_im, 11'd0} ^ {35{stage3_p_im[23]}};
      threshold1 <= threshold_sum;
      threshold3 <= threshold3_sum;
    end
  end

  // Stage 5: compares and the new decision. For a negative P the one's
  // complement of 2048 P turns "P <= -mT" into a plain "less than" compare.
  wire [35:0] threshold2 = {threshold1, 1'b0};
  wire above1_re = {1'b0, folded_re} >= {1'b0, threshold1};
  wire above2_re = {1'b0, folded_re} >= threshold2;
  wire above3_re = {1'b0, folded_re} >= threshold3;
  wire above1_im = {1'b0, folded_im} >= {1'b0, threshold1};
  wire above2_im = {1'b0, folded_im} >= threshold2;
  wire above3_im = {1'b0, folded_im} >= threshold3;

  function [2:0] slice;
    input [1:0] constellation_select;
    input       negative;
    input       above1;
    input       above2;
    input       above3;
    reg   [1:0] count;
    begin
      count = {above2, above1 ^ above2 ^ above3};
      case (constellation_select)
        2'd0:    slice = {2'b00, !negative};
        2'd1:    slice = {1'b0, !negative, above1 ^ negative};
        default: slice = {!negative, count ^ {2{negative}}};
      endcase
    end
  endfunction

  wire [2:0] decision_re = slice(constellation, sign_re, above1_re, above2_re, above3_re);
  wire [2:0] decision_im = slice(constellation, sign_im, above1_im, above2_im, above3_im);
  wire is_data = stage4_word[7:6] == 2'd0;

  reg        stage5_valid;
  reg [61:0] stage5_word;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage5_valid <= 1'b0;
      stage5_word <= 62'd0;
    end else begin
      stage5_valid <= stage4_valid;
      if (is_data) begin
        stage5_word <= {stage4_word[61:6], decision_re, decision_im};
      end else begin
        stage5_word <= stage4_word;
      end
    end
  end

  // Write sequence, done with the last write
  reg [11:0] write_index;
  reg        running;
  wire       finished = stage5_valid && (write_index == last_carrier);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= 12'd0;
      running <= 1'b0;
    end else begin
      if (start) begin
        write_index <= 12'd0;
      end else if (stage5_valid) begin
        write_index <= write_index + 12'd1;
      end
      if (start) begin
        running <= 1'b1;
      end else if (finished) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running;
  assign done = finished;
  assign read = active;
  assign read_carrier = carrier;
  assign write = stage5_valid;
  assign write_carrier = write_index;
  assign write_data = stage5_word;

endmodule
