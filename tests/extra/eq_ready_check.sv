// Checks that eq_ready rises soon after a symbol buffer is free again, from
// the port traffic alone. We count carriers to find symbol boundaries and
// record when each word crossed each stream. At the start of symbol m (m >= 3
// in a run) the buffer of symbol m-3 must be free once m-3 has left on the
// demapper stream and the derivative pass of m-2, which reads m-3, is over.
// The check is on only with +eq_ready_check.
//
// Assumptions, kept on the safe side so that a correct design never trips it:
// - eq_data carries no framing flag, so symbols are counted in K words, and a
//   run is framed from its first accepted word. A run starts after reset and
//   whenever a symbol starts with every accepted word already delivered (after
//   a stop or an idle release, and sometimes at the second symbol of a run).
// - K is taken from the first dm_valid of a run. The first symbol is sent
//   shortly after it has arrived, so the Kth word of the run came at most
//   FIRST_WINDOW cycles before. K = 1,705 is 2K and K = 3,409 is 4K. An output
//   after fewer than 1,705 words is 8K pass-through, which is not checked.
// - A symbol counts as sent when its last word has been taken by the
//   demapper, which is after it was read from its buffer. A symbol that
//   starts while words of m-3 still wait in the output FIFO is not checked.
// - The derivative pass on m-2 starts no later than the last carrier of m-1
//   or the end of the previous iteration, whichever is later. That iteration
//   ended before the first word of m-3 left, and this check uses the cycle in
//   which that word was taken. The pass then runs D cycles (1,024 in 2K,
//   2,048 in 4K). Every symbol is taken as cancelled, which only makes the
//   buffer free later.
// - An error is raised only while eq_valid is high, so an equalizer pause or
//   a stopped canceller with the equalizer quiet is never flagged. Runs in
//   which the equalizer offers a word while the canceller is stopped (a stop
//   in mid-stream) must not use this check.
// - eq_ready must be high within 64 cycles of the cycle in which the buffer
//   is free (+eq_ready_margin=N sets another bound). The margin covers the
//   input pipeline, the buffer write and the derivative drain.

module eq_ready_check (
  input logic clk,
  input logic rst_n,
  input logic eq_valid,
  input logic eq_ready,
  input logic dm_valid,
  input logic dm_ready
);

  localparam int MAX_WORDS    = 1 << 17;
  localparam int CARRIERS_2K  = 1705;
  localparam int CARRIERS_4K  = 3409;
  localparam longint PASS_2K  = 1024;
  localparam longint PASS_4K  = 2048;
  localparam longint FIRST_WINDOW = 256;

  bit active = 1'b0;
  longint margin = 64;

  initial begin
    active = $test$plusargs("eq_ready_check");
    if (!$value$plusargs("eq_ready_margin=%d", margin))
      margin = 64;
    if (active)
      $display("eq_ready check on, margin %0d cycles", margin);
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Word counts since reset, and the run being framed
  int     eq_total = 0;
  int     dm_total = 0;
  int     run_base = 0;
  longint run_start = 0;
  bit     inferring = 1'b0;
  int     carriers = 0;
  longint pass_cycles = 0;
  int     flagged = -1;
  int     runs = 0;
  int     checked = 0;
  longint worst = -1;
  longint offered = -1;
  int     failures = 0;

  longint eq_cycle [MAX_WORDS];
  longint dm_cycle [MAX_WORDS];

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // End of the derivative pass on symbol - 2, and the cycle its buffer is free
  function automatic longint pass_end(input int symbol);
    return later(eq_cycle[symbol * carriers - 1], dm_cycle[(symbol - 3) * carriers]) + pass_cycles;
  endfunction

  function automatic longint free_cycle(input int symbol);
    return later(dm_cycle[(symbol - 2) * carriers - 1], pass_end(symbol));
  endfunction

  function automatic bit known(input int symbol);
    return carriers > 0 && !inferring && symbol >= 3 && dm_total - run_base >= (symbol - 2) * carriers;
  endfunction

  always @(posedge clk) begin
    if (active && rst_n !== 1'b1) begin
      eq_total = 0;
      dm_total = 0;
      run_base = 0;
      inferring = 1'b0;
      carriers = 0;
      flagged = -1;
      offered = -1;
    end else if (active) begin
      int index;
      int symbol;

      // Symbol waiting at its boundary
      index = eq_total - run_base;
      if (eq_valid === 1'b1 && offered < 0)
        offered = cycle;
      symbol = carriers > 0 ? index / carriers : 0;
      if (eq_valid === 1'b1 && eq_ready !== 1'b1 && carriers > 0 && index % carriers == 0
          && known(symbol) && symbol != flagged && cycle >= free_cycle(symbol) + margin) begin
        $error("eq_ready check: eq_ready is still low at cycle %0d for symbol %0d of the run from cycle %0d. Its buffer was free at cycle %0d: symbol %0d left by cycle %0d, the derivative pass on symbol %0d ended by cycle %0d (last carrier of symbol %0d at cycle %0d). Bound %0d cycles.",
               cycle, symbol, run_start, free_cycle(symbol), symbol - 3, dm_cycle[(symbol - 2) * carriers - 1],
               symbol - 2, pass_end(symbol), symbol - 1, eq_cycle[symbol * carriers - 1], margin);
        flagged = symbol;
        failures++;
      end

      // Demapper transfer
      if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
        if (dm_total - run_base < MAX_WORDS)
          dm_cycle[dm_total - run_base] = cycle;
        dm_total++;
      end

      // Mode of the run from its first output
      if (inferring && dm_valid === 1'b1 && cycle > run_start) begin
        int words;
        words = eq_total - run_base;
        inferring = 1'b0;
        if (words >= CARRIERS_4K && cycle - eq_cycle[CARRIERS_4K - 1] <= FIRST_WINDOW) begin
          carriers = CARRIERS_4K;
          pass_cycles = PASS_4K;
        end else if (words >= CARRIERS_2K && cycle - eq_cycle[CARRIERS_2K - 1] <= FIRST_WINDOW) begin
          carriers = CARRIERS_2K;
          pass_cycles = PASS_2K;
        end else if (words < CARRIERS_2K) begin
          carriers = 0;
        end
      end

      // Equalizer transfer, which may open a new run
      if (eq_valid === 1'b1 && eq_ready === 1'b1) begin
        if (eq_total == dm_total && (carriers == 0 || (eq_total - run_base) % carriers == 0)) begin
          run_base = eq_total;
          run_start = cycle;
          inferring = 1'b1;
          flagged = -1;
          runs++;
        end
        index = eq_total - run_base;
        symbol = carriers > 0 ? index / carriers : 0;
        if (carriers > 0 && index % carriers == 0 && known(symbol)) begin
          checked++;
          worst = later(worst, cycle - later(free_cycle(symbol), offered));
        end
        offered = -1;
        if (index < MAX_WORDS) begin
          eq_cycle[index] = cycle;
        end else begin
          carriers = 0;
          inferring = 1'b0;
        end
        eq_total++;
      end
    end
  end

  final
    if (active)
      $display("eq_ready check: %0d runs framed, %0d symbols checked, latest start %0d cycles after its buffer was free and the word offered, %0d errors",
               runs, checked, worst, failures);

endmodule

bind ici eq_ready_check u_eq_ready_check (
  .clk(clk),
  .rst_n(rst_n),
  .eq_valid(eq_valid),
  .eq_ready(eq_ready),
  .dm_valid(dm_valid),
  .dm_ready(dm_ready)
);
