// One bin of the derivative pass, three pipeline stages
module ici_derivative_lane (
  input  wire        clk,
  input  wire        reset_n,

  input  wire [1:0]  constellation,
  input  wire        in_symbol,
  input  wire [21:0] newest_channel,
  input  wire [21:0] kept_channel,
  input  wire [7:0]  work_tag,

  output wire [31:0] value
);

  // Axis value of a level index, 64 as unity
  function signed [7:0] axis_point;
    input [2:0] index;
    input [1:0] constellation_select;
    reg   [6:0] magnitude;
    reg         negative;
    reg   [1:0] level;
    begin
      case (constellation_select)
        2'd0: begin
          magnitude = 7'd45;
          negative = !index[0];
        end
        2'd1: begin
          magnitude = (index[1] ^ index[0]) ? 7'd20 : 7'd61;
          negative = !index[1];
        end
        default: begin
          level = index[2] ? index[1:0] : ~index[1:0];
          case (level)
            2'd0:    magnitude = 7'd10;
            2'd1:    magnitude = 7'd30;
            2'd2:    magnitude = 7'd49;
            default: magnitude = 7'd69;
          endcase
          negative = !index[2];
        end
      endcase
      axis_point = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    end
  endfunction

  wire [1:0] carrier_class = work_tag[7:6];
  wire [2:0] decision_i = work_tag[5:3];
  wire [2:0] decision_q = work_tag[2:0];
  wire signed [7:0] pilot_value = (carrier_class == 2'd3) ? 8'sd64 : 8'sd85;

  reg signed [7:0] point_re;
  reg signed [7:0] point_im;
  always @(*) begin
    if (carrier_class == 2'd0) begin
      point_re = axis_point(decision_i, constellation);
      point_im = axis_point(decision_q, constellation);
    end else begin
      point_re = decision_i[0] ? pilot_value : -pilot_value;
      point_im = 8'sd0;
    end
  end

  // Stage 1: channel difference and point
  wire signed [11:0] difference_re = $signed({newest_channel[21], newest_channel[21:11]}) - $signed({kept_channel[21], kept_channel[21:11]});
  wire signed [11:0] difference_im = $signed({newest_channel[10], newest_channel[10:0]}) - $signed({kept_channel[10], kept_channel[10:0]});

  reg               stage1_valid;
  reg signed [11:0] stage1_d_re;
  reg signed [11:0] stage1_d_im;
  reg signed [7:0]  stage1_x_re;
  reg signed [7:0]  stage1_x_im;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_d_re <= 12'sd0;
      stage1_d_im <= 12'sd0;
      stage1_x_re <= 8'sd0;
      stage1_x_im <= 8'sd0;
    end else begin
      stage1_valid <= in_symbol;
      stage1_d_re <= difference_re;
      stage1_d_im <= difference_im;
      stage1_x_re <= point_re;
      stage1_x_im <= point_im;
    end
  end

  // Stage 2: partial products, the point split into a signed high and an unsigned low nibble
  wire signed [3:0] x_re_high = stage1_x_re[7:4];
  wire signed [4:0] x_re_low = $signed({1'b0, stage1_x_re[3:0]});
  wire signed [3:0] x_im_high = stage1_x_im[7:4];
  wire signed [4:0] x_im_low = $signed({1'b0, stage1_x_im[3:0]});

  reg               stage2_valid;
  reg signed [15:0] rr_high;
  reg signed [16:0] rr_low;
  reg signed [15:0] ii_high;
  reg signed [16:0] ii_low;
  reg signed [15:0] ri_high;
  reg signed [16:0] ri_low;
  reg signed [15:0] ir_high;
  reg signed [16:0] ir_low;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      rr_high <= 16'sd0;
      rr_low <= 17'sd0;
      ii_high <= 16'sd0;
      ii_low <= 17'sd0;
      ri_high <= 16'sd0;
      ri_low <= 17'sd0;
      ir_high <= 16'sd0;
      ir_low <= 17'sd0;
    end else begin
      stage2_valid <= stage1_valid;
      rr_high <= stage1_d_re * x_re_high;
      rr_low <= stage1_d_re * x_re_low;
      ii_high <= stage1_d_im * x_im_high;
      ii_low <= stage1_d_im * x_im_low;
      ri_high <= stage1_d_re * x_im_high;
      ri_low <= stage1_d_re * x_im_low;
      ir_high <= stage1_d_im * x_re_high;
      ir_low <= stage1_d_im * x_re_low;
    end
  end

  // Stage 3: sums, rounded by four bits
  wire [19:0] rr = {rr_high, 4'd0} + {{3{rr_low[16]}}, rr_low};
  wire [19:0] ii = {ii_high, 4'd0} + {{3{ii_low[16]}}, ii_low};
  wire [19:0] ri = {ri_high, 4'd0} + {{3{ri_low[16]}}, ri_low};
  wire [19:0] ir = {ir_high, 4'd0} + {{3{ir_low[16]}}, ir_low};
  wire [19:0] sum_re = rr - ii + 20'd8;
  wire [19:0] sum_im = ri + ir + 20'd8;
  wire [15:0] rounded_re = sum_re[19:4];
  wire [15:0] rounded_im = sum_im[19:4];
  wire        unused_bits = &{sum_re[3:0], sum_im[3:0]};

  reg [15:0] stage3_re;
  reg [15:0] stage3_im;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage3_re <= 16'd0;
      stage3_im <= 16'd0;
    end else if (stage2_valid) begin
      stage3_re <= rounded_re;
      stage3_im <= rounded_im;
    end else begin
      stage3_re <= 16'd0;
      stage3_im <= 16'd0;
    end
  end

  assign value = {stage3_re, stage3_im};

endmodule
