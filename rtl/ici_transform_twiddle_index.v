// Twiddle exponent of a butterfly and its octant table word
module ici_transform_twiddle_index (
  input  wire [11:0] lane_address,
  input  wire [3:0]  pair_bit,

  output wire [8:0]  table_address,
  output wire [2:0]  octant,
  output wire        exact
);

  // Exponent in 1/4096 turn, (a mod 2^k) << (11 - k) in both modes
  wire [11:0] below_pair = lane_address & ((12'd1 << pair_bit) - 12'd1);
  wire [11:0] exponent = below_pair << (4'd11 - pair_bit);

  // Octant and index
  wire [8:0] remainder = exponent[8:0];

  assign octant = exponent[11:9];
  assign exact = !octant[0] && remainder == 9'd0;
  assign table_address = octant[0] ? ~remainder : remainder - 9'd1;

endmodule
