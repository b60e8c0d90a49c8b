// Synchronizers and the clock gate with the kit's cell model
`timescale 1ps/1ps

module tb_cells;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  logic clk = 1'b0;
  always begin
    #5000 clk = 1'b1;
    #5000 clk = 1'b0;
  end

  // Reset synchronizer
  logic reset_in_n = 1'b0;
  logic scan_mode = 1'b0;
  wire  reset_out_n;

  ici_reset_sync u_reset_sync (
    .clk (clk), .reset_in_n (reset_in_n), .scan_mode (scan_mode), .reset_out_n (reset_out_n));

  // Synchronizer
  logic sync_reset_n = 1'b0;
  logic d = 1'b0;
  wire  q;

  ici_sync u_sync (.clk (clk), .reset_n (sync_reset_n), .d (d), .q (q));

  // Clock gate
  // Driven after time 0, so that the gate's latch sees an event and leaves X
  logic enable;
  logic scan_en;

  initial begin
    #1;
    enable = 1'b0;
    scan_en = 1'b0;
  end
  wire  gated_clk;
  logic latched;

  ici_clock_gate u_clock_gate (.clk (clk), .enable (enable), .scan_en (scan_en), .gated_clk (gated_clk));

  always @(*) begin
    if (!clk) begin
      latched = enable | scan_en;
    end
  end

  always @(clk or gated_clk) begin
    #1;
    check(gated_clk === (clk & latched), "gated clock differs from clk and the latched enable");
  end

  int gated_edges = 0;
  always @(posedge gated_clk) begin
    gated_edges++;
  end

  initial begin
    int edges;

    // Reset synchronizer: asserted at once, released on the second edge
    repeat (3) @(negedge clk);
    check(reset_out_n === 1'b0, "reset held");
    reset_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(reset_out_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(reset_out_n === 1'b1, "reset not released after two edges");
    #2000;
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n === 1'b0, "reset not asserted at once");
    #3000;
    reset_in_n = 1'b1;
    scan_mode = 1'b1;
    #1;
    check(reset_out_n === 1'b1, "scan mode takes the reset from its port");
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n === 1'b0, "scan mode takes the reset from its port");
    scan_mode = 1'b0;
    reset_in_n = 1'b1;

    // Synchronizer: two edges of latency, reset to 0
    @(negedge clk);
    sync_reset_n = 1'b1;
    d = 1'b1;
    @(posedge clk);
    #1;
    check(q === 1'b0, "synchronizer passed d after one edge");
    @(posedge clk);
    #1;
    check(q === 1'b1, "synchronizer did not pass d after two edges");
    #1000;
    sync_reset_n = 1'b0;
    #1;
    check(q === 1'b0, "synchronizer reset not asynchronous");
    sync_reset_n = 1'b1;

    // Clock gate: closed, opened while low, changed while high, held open by scan_en
    repeat (2) @(negedge clk);
    edges = gated_edges;
    repeat (4) @(negedge clk);
    edges = gated_edges - edges;
    check(edges == 0, "gated clock ran while disabled");
    @(negedge clk);
    #1000;
    enable = 1'b1;
    @(posedge clk);
    #1000;
    enable = 1'b0;
    #1000;
    enable = 1'b1;
    @(negedge clk);
    #1000;
    enable = 1'b0;
    @(posedge clk);
    #1000;
    enable = 1'b1;
    #1000;
    enable = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    edges = gated_edges;
    repeat (3) @(negedge clk);
    edges = gated_edges - edges;
    check(edges == 3, "scan_en does not open the gate");
    scan_en = 1'b0;
    repeat (3) @(negedge clk);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS cells");
    end else begin
      $display("UNIT FAIL cells");
      $error("cells bench failed");
    end
    $finish;
  end

endmodule
