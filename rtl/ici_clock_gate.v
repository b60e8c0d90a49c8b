// Clock gate wrapper
module ici_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
