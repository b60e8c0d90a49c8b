// Octant fold of a table word into the twiddle of a butterfly
//
// The table holds the first octant. The other octants swap and negate its
// cosine and sine, and the FFT takes the conjugate. Angles of a multiple of
// 90 degrees come out as a rotation code for the multiplier bypass instead.
module ici_transform_twiddle_fold (
  input  wire [31:0] table_word,
  input  wire [2:0]  octant,
  input  wire        conjugate,

  output wire [15:0] cosine,
  output wire [15:0] sine,
  output wire [1:0]  rotation
);

  wire [15:0] table_cosine = table_word[31:16];
  wire [15:0] table_sine = table_word[15:0];

  // Swap and sign per octant
  wire swap = octant[0] ^ octant[1];
  wire negate_cosine = octant[1] ^ octant[2];
  wire negate_sine = octant[2] ^ conjugate;

  wire [15:0] cosine_magnitude = swap ? table_sine : table_cosine;
  wire [15:0] sine_magnitude = swap ? table_cosine : table_sine;

  assign cosine = negate_cosine ? -cosine_magnitude : cosine_magnitude;
  assign sine = negate_sine ? -sine_magnitude : sine_magnitude;

  // Quarter turns: 1, j, -1, -j, mirrored for the conjugate
  assign rotation = conjugate ? (2'd0 - octant[2:1]) : octant[2:1];

endmodule
