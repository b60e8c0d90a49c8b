// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  MAX_STEPS   = 3 * MAX_LENGTH;
  localparam real PERIOD_NS   = 40.0;
  localparam int  MARGIN      = 8;
  localparam int  WALK_HALF   = 16;
  localparam int  RANDOM_BITS = 128;

  // Shift mode, both clocks at 40 ns with pclk a quarter period behind
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial
    forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        eq_ready;
  wire        dm_valid;
  wire [41:0] dm_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        bist_done;
  wire        bist_fail;

  ici dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .eq_valid(1'b0),
    .eq_ready(eq_ready),
    .eq_data(62'h0),
    .dm_valid(dm_valid),
    .dm_ready(1'b0),
    .dm_data(dm_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths from the runner
  int length [CHAINS];
  int longest = 0;
  int alternating_bits;
  int pattern_bits;
  int steps;

  // Alternating bits longer than the longest chain, a walking one, a walking
  // zero, then bits from a per-chain LFSR so that no two chains agree.
  logic pattern [CHAINS][MAX_STEPS];

  task automatic build_patterns();
    logic [15:0] lfsr;
    int k;
    alternating_bits = longest + MARGIN;
    pattern_bits = alternating_bits + 2 * (2 * WALK_HALF + 1) + RANDOM_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      k = 0;
      for (int i = 0; i < alternating_bits; i++)
        pattern[chain][k++] = 1'((i + chain) % 2);
      for (int i = 0; i <= 2 * WALK_HALF; i++)
        pattern[chain][k++] = (i == WALK_HALF);
      for (int i = 0; i <= 2 * WALK_HALF; i++)
        pattern[chain][k++] = (i != WALK_HALF);
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3B);
      for (int i = 0; i < RANDOM_BITS; i++) begin
        pattern[chain][k++] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int i = k; i < MAX_STEPS; i++)
        pattern[chain][i] = 1'b0;
    end
  endtask

  // observed[chain][e] is scan_out after e shift edges
  logic observed [CHAINS][MAX_STEPS];

  function automatic int pattern_offset(input int chain);
    for (int offset = 0; offset + pattern_bits < steps; offset++) begin
      bit match = 1'b1;
      for (int k = 0; k < pattern_bits && match; k++)
        if (observed[chain][offset + k] !== pattern[chain][k])
          match = 1'b0;
      if (match)
        return offset;
    end
    return -1;
  endfunction

  initial begin
    int errors;
    int value;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end else begin
        $display("scan shift: no +length%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift: chain %0d length %0d is out of range", chain, length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    build_patterns();
    steps = pattern_bits + longest + MARGIN;

    // Sample and drive between the edges of both clocks
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    #(PERIOD_NS * 1.125);
    for (int edge_count = 1; edge_count < steps; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(PERIOD_NS);
    end

    // Every chain must show its pattern after exactly its length, and stay
    // unknown until then because every flop starts at X
    for (int chain = 0; chain < CHAINS; chain++) begin
      int offset;
      int first_known;
      int mismatches;
      first_known = -1;
      for (int e = 1; e < steps && first_known < 0; e++)
        if (!$isunknown(observed[chain][e]))
          first_known = e;
      mismatches = 0;
      for (int k = 0; k < pattern_bits; k++)
        if (observed[chain][length[chain] + k] !== pattern[chain][k])
          mismatches++;
      offset = pattern_offset(chain);
      $display("scan chain %0d: %0d flops, %0d-bit pattern seen after %0d shifts, first known after %0d, %0d mismatches",
               chain, length[chain], pattern_bits, offset, first_known, mismatches);
      if (mismatches != 0 || offset != length[chain] || first_known != length[chain]) begin
        $display("scan chain %0d: FAIL, expected the pattern after exactly %0d shifts", chain, length[chain]);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
