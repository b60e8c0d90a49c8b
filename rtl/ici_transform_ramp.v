// Centred ramp rho(t) for the two lanes of a ramp stage
//
// In a ramp stage the count runs in bit-reversed order, so t, and with it
// u G, grows by a fixed step from one butterfly to the next. We accumulate
// u G plus the rounding constant instead of multiplying. The second lane lies
// 1,024 above the first in u, which adds exactly G to its rho.
module ici_transform_ramp (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        mode_4k,
  input  wire [1:0]  guard,
  input  wire        inverse,
  input  wire        advance,

  output wire [15:0] lane0_rho,
  output wire [15:0] lane1_rho
);

  // Configuration, registered here so that no port enters the accumulator path
  reg       mode_4k_held;
  reg [1:0] guard_held;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode_4k_held <= 1'b0;
      guard_held <= 2'd0;
    end else begin
      mode_4k_held <= mode_4k;
      guard_held <= guard;
    end
  end

  // Guard factor G
  reg [13:0] factor;
  always @* begin
    case (guard_held)
      2'd0:    factor = 14'd15888;
      2'd1:    factor = 14'd15420;
      2'd2:    factor = 14'd14564;
      default: factor = 14'd13107;
    endcase
  end

  wire signed [25:0] factor_wide = {12'd0, factor};

  // u starts at -2,048 (IFFT) or 0 (FFT) and steps by 1 (4K) or 2 (2K)
  wire signed [25:0] start = inverse ? (26'sd512 - (factor_wide <<< 11)) : 26'sd512;
  wire signed [25:0] step = mode_4k_held ? factor_wide : (factor_wide <<< 1);

  reg signed [25:0] accumulator;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= 26'sd0;
    end else if (advance) begin
      accumulator <= accumulator + step;
    end else begin
      accumulator <= start;
    end
  end

  assign lane0_rho = accumulator[25:10];
  assign lane1_rho = accumulator[25:10] + {2'd0, factor};

endmodule
