// Reciprocal r = floor((2^23 - 1)/m) by restoring division, two quotient bits a stage
module ici_output_reciprocal (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [11:0] divisor,
  output wire [11:0] quotient
);

  // One restoring step on a dividend bit of 1
  function [12:0] step;
    input [11:0] remainder;
    input [11:0] divisor_value;
    reg   [12:0] trial;
    begin
      trial = {remainder, 1'b1};
      if (trial >= {1'b0, divisor_value}) begin
        step = {1'b1, trial[11:0] - divisor_value};
      end else begin
        step = {1'b0, trial[11:0]};
      end
    end
  endfunction

  // The top quotient bit is always 1, because m <= 4095, and leaves 4095 - m
  wire [12:0] a0 = step(~divisor, divisor);
  wire [12:0] a1 = step(a0[11:0], divisor);

  reg [11:0] remainder1;
  reg [11:0] remainder2;
  reg [11:0] remainder3;
  reg [11:0] remainder4;
  reg [11:0] remainder5;
  reg [11:0] divisor1;
  reg [11:0] divisor2;
  reg [11:0] divisor3;
  reg [11:0] divisor4;
  reg [11:0] divisor5;
  reg [2:0]  bits1;
  reg [4:0]  bits2;
  reg [6:0]  bits3;
  reg [8:0]  bits4;
  reg [10:0] bits5;
  reg [11:0] bits6;

  wire [12:0] b0 = step(remainder1, divisor1);
  wire [12:0] b1 = step(b0[11:0], divisor1);
  wire [12:0] c0 = step(remainder2, divisor2);
  wire [12:0] c1 = step(c0[11:0], divisor2);
  wire [12:0] d0 = step(remainder3, divisor3);
  wire [12:0] d1 = step(d0[11:0], divisor3);
  wire [12:0] e0 = step(remainder4, divisor4);
  wire [12:0] e1 = step(e0[11:0], divisor4);
  wire        f0 = {remainder5, 1'b1} >= {1'b0, divisor5};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder1 <= 12'd0;
      remainder2 <= 12'd0;
      remainder3 <= 12'd0;
      remainder4 <= 12'd0;
      remainder5 <= 12'd0;
      divisor1 <= 12'd0;
      divisor2 <= 12'd0;
      divisor3 <= 12'd0;
      divisor4 <= 12'd0;
      divisor5 <= 12'd0;
      bits1 <= 3'd0;
      bits2 <= 5'd0;
      bits3 <= 7'd0;
      bits4 <= 9'd0;
      bits5 <= 11'd0;
      bits6 <= 12'd0;
    end else begin
      remainder1 <= a1[11:0];
      divisor1 <= divisor;
      bits1 <= {1'b1, a0[12], a1[12]};

      remainder2 <= b1[11:0];
      divisor2 <= divisor1;
      bits2 <= {bits1, b0[12], b1[12]};

      remainder3 <= c1[11:0];
      divisor3 <= divisor2;
      bits3 <= {bits2, c0[12], c1[12]};

      remainder4 <= d1[11:0];
      divisor4 <= divisor3;
      bits4 <= {bits3, d0[12], d1[12]};

      remainder5 <= e1[11:0];
      divisor5 <= divisor4;
      bits5 <= {bits4, e0[12], e1[12]};

      bits6 <= {bits5, f0};
    end
  end

  assign quotient = bits6;

endmodule
