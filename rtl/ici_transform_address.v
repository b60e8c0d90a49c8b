// Butterfly addresses of one cycle and their work RAM banks
//
// A count of 10 bits (9 in 2K) is spread over the address bits other than the
// pair bit k and its partner j, which gives the lower point of the first
// butterfly. The other three points set bit k, bit j or both, so the four
// points fall in four different banks. In the ramp stages (k = 0) the count is
// bit-reversed first, so the time index t of the first butterfly is the count
// itself and the ramp can be accumulated.
module ici_transform_address (
  input  wire        mode_4k,
  input  wire [3:0]  pair_bit,
  input  wire        reverse,
  input  wire [9:0]  count,

  output wire [11:0] lane0_address,
  output wire [11:0] lane1_address,
  output wire [1:0]  first_bank,
  output wire [7:0]  bank_point,
  output wire [39:0] bank_address
);

  // Partner bit
  wire [3:0] partner_bit = (!mode_4k && pair_bit == 4'd10) ? 4'd9 : (pair_bit ^ 4'd1);
  wire [3:0] gap = (pair_bit < partner_bit) ? pair_bit : partner_bit;

  // Count order
  reg [9:0] order;
  integer i;
  always @* begin
    order = count;
    if (reverse) begin
      for (i = 0; i < 10; i = i + 1) begin
        if (mode_4k) begin
          order[i] = count[9 - i];
        end else if (i < 9) begin
          order[i] = count[8 - i];
        end else begin
          order[i] = 1'b0;
        end
      end
    end
  end

  // Two zero bits inserted at the gap
  wire [11:0] order_wide = {2'b00, order};
  wire [11:0] below_gap = (12'd1 << gap) - 12'd1;
  wire [11:0] base = (order_wide & below_gap) | ((order_wide & ~below_gap) << 2);

  // Banks of the four points
  wire [11:0] partner_mask = 12'd1 << partner_bit;
  wire [9:0]  pair_step = (pair_bit < 4'd2) ? 10'd0 : (10'd1 << (pair_bit - 4'd2));
  wire [9:0]  partner_step = (partner_bit < 4'd2) ? 10'd0 : (10'd1 << (partner_bit - 4'd2));

  assign lane0_address = base;
  assign lane1_address = base | partner_mask;
  assign first_bank = {^(base & 12'haaa), ^(base & 12'h555)};

  // Point that each bank serves, bit 0 for the pair bit and bit 1 for the partner bit
  wire [1:0] pair_flip = pair_bit[0] ? 2'b10 : 2'b01;
  reg  [1:0] flip;
  reg  [1:0] point;
  reg  [7:0] point_of_bank;
  reg  [39:0] address_of_bank;
  integer n;
  always @* begin
    for (n = 0; n < 4; n = n + 1) begin
      flip = n[1:0] ^ first_bank;
      point[0] = |(flip & pair_flip);
      point[1] = |(flip & ~pair_flip);
      point_of_bank[n * 2 +: 2] = point;
      address_of_bank[n * 10 +: 10] = base[11:2] | (point[0] ? pair_step : 10'd0) | (point[1] ? partner_step : 10'd0);
    end
  end

  assign bank_point = point_of_bank;
  assign bank_address = address_of_bank;

endmodule
