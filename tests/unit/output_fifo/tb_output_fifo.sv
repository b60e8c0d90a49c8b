// Lockstep testbench of the demapper FIFO, the release 4.0 form against release 3.0's
`timescale 1ns / 1ps

module tb_output_fifo;

  localparam int CAPACITY = 17;
  localparam int LONG_STALL = 32;

  int seed = 1;
  int cycles = 50000;
  int delay = 0;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  always #5 clk = ~clk;

  reg         write = 1'b0;
  reg  [41:0] write_data = 42'd0;
  reg         dm_ready = 1'b0;
  wire        reference_valid;
  wire [41:0] reference_data;
  wire        fast_valid;
  wire [41:0] fast_data;

  ici_output_fifo_reference reference (
    .clk        (clk),
    .reset_n    (reset_n),
    .write      (write),
    .write_data (write_data),
    .dm_valid   (reference_valid),
    .dm_ready   (dm_ready),
    .dm_data    (reference_data)
  );

  ici_output_fifo_fast fast (
    .clk        (clk),
    .reset_n    (reset_n),
    .write      (write),
    .write_data (write_data),
    .dm_valid   (fast_valid),
    .dm_ready   (dm_ready),
    .dm_data    (fast_data)
  );

  // Random numbers of our own, so a seed gives the same run on any simulator
  bit [63:0] state;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic bit [41:0] random_word();
    return 42'({next_random(), next_random()});
  endfunction

  // Errors
  int errors = 0;

  task automatic fail(int cycle, string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Writer: the output stage's credit of 17 words over its pipeline and the FIFO
  int        outstanding = 0;
  bit [42:0] pipeline [$];

  // Words written and not yet taken, output word first
  bit [41:0] held [$];

  // Traffic phase
  int phase_left = 0;
  int write_percent = 0;
  int ready_percent = 0;
  int stall_percent = 0;
  int stall_left = 0;

  int write_choices [5] = '{100, 90, 50, 20, 5};
  int ready_choices [6] = '{100, 100, 90, 50, 25, 5};
  int stall_choices [4] = '{0, 0, 1, 3};

  task automatic new_phase();
    phase_left = pick(64, 4096);
    write_percent = write_choices[next_random() % 5];
    ready_percent = ready_choices[next_random() % 6];
    stall_percent = stall_choices[next_random() % 4];
  endtask

  // Coverage
  int transfers = 0;
  int bypass_writes = 0;
  int stalled_writes = 0;
  int full_entries = 0;
  int long_stalls = 0;
  int back_to_back = 0;

  // Previous cycle
  bit        last_valid = 1'b0;
  bit [41:0] last_data = 42'd0;
  bit        last_reference_valid = 1'b0;
  bit [41:0] last_reference_data = 42'd0;
  bit        last_ready = 1'b0;
  bit        last_transfer = 1'b0;
  bit        last_full = 1'b0;
  bit        last_reset = 1'b1;
  int        stall_run = 0;

  int  reset_cycle;
  bit  issue;
  bit  valid;
  bit  transfer;
  bit  full;
  int  stored;
  bit  [42:0] entry;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("delay=%d", delay));
    state = 64'h9e3779b97f4a7c15 * 64'(seed + 1);
    repeat (4) void'(next_random());
    reset_cycle = pick(cycles / 3, 2 * cycles / 3);

    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Lockstep
      if (fast_valid !== reference_valid) begin
        fail(cycle, $sformatf("dm_valid %b, release 3.0 gives %b", fast_valid, reference_valid));
      end
      if (fast_data !== reference_data) begin
        fail(cycle, $sformatf("dm_data %h, release 3.0 gives %h", fast_data, reference_data));
      end

      // Valid and data hold until taken
      if (!last_reset && last_valid && !last_ready) begin
        if (!fast_valid || fast_data !== last_data) begin
          fail(cycle, "word changed or dropped before it was taken");
        end
      end
      if (!last_reset && last_reference_valid && !last_ready) begin
        if (!reference_valid || reference_data !== last_reference_data) begin
          fail(cycle, "release 3.0 word changed or dropped before it was taken");
        end
      end

      // The model must agree with the reference, or the counts below mean nothing
      if (reference_valid !== (held.size() > 0)) begin
        fail(cycle, $sformatf("bench holds %0d words, release 3.0 dm_valid %b", held.size(), reference_valid));
      end

      // Reset in mid-traffic, two cycles long
      if (cycle == reset_cycle) begin
        reset_n = 1'b0;
      end else if (cycle == reset_cycle + 2) begin
        reset_n = 1'b1;
      end
      if (!reset_n) begin
        outstanding = 0;
        pipeline.delete();
        held.delete();
        stall_left = 0;
      end

      // Demapper
      if (phase_left == 0) begin
        new_phase();
      end
      phase_left = phase_left - 1;
      if (stall_left == 0 && next_random() % 100 < stall_percent) begin
        stall_left = pick(LONG_STALL, 400);
      end
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        dm_ready = 1'b0;
      end else begin
        dm_ready = next_random() % 100 < ready_percent;
      end

      // Writer, with a fixed delay from issue to write
      issue = reset_n && outstanding < CAPACITY && next_random() % 100 < write_percent;
      while (pipeline.size() < delay) begin
        pipeline.push_back(43'd0);
      end
      pipeline.push_back({issue, random_word()});
      entry = pipeline.pop_front();
      write = entry[42] && reset_n;
      write_data = entry[42] ? entry[41:0] : random_word();

      // Classes, from the words held and the output port
      valid = reset_n && reference_valid;
      transfer = valid && dm_ready;
      stored = held.size() - (valid ? 1 : 0);
      full = held.size() == CAPACITY;
      if (write && held.size() >= CAPACITY) begin
        fail(cycle, "bench writes into a full FIFO");
      end
      if (write && stored == 0 && (!valid || dm_ready)) begin
        bypass_writes = bypass_writes + 1;
      end
      if (write && valid && !dm_ready) begin
        stalled_writes = stalled_writes + 1;
      end
      if (full && !last_full) begin
        full_entries = full_entries + 1;
      end
      if (valid && !dm_ready) begin
        stall_run = stall_run + 1;
        if (stall_run == LONG_STALL) begin
          long_stalls = long_stalls + 1;
        end
      end else begin
        stall_run = 0;
      end
      if (transfer && last_transfer) begin
        back_to_back = back_to_back + 1;
      end

      // Words in order, none lost or repeated
      if (transfer) begin
        transfers = transfers + 1;
        if (held.size() == 0) begin
          fail(cycle, "word taken while none is held");
        end else if (fast_data !== held[0]) begin
          fail(cycle, $sformatf("word %h taken, %h was written first", fast_data, held[0]));
          void'(held.pop_front());
        end else begin
          void'(held.pop_front());
        end
      end
      if (write) begin
        held.push_back(write_data);
      end
      outstanding = outstanding + (issue ? 1 : 0) - (transfer ? 1 : 0);

      last_valid = fast_valid;
      last_data = fast_data;
      last_reference_valid = reference_valid;
      last_reference_data = reference_data;
      last_ready = dm_ready;
      last_transfer = transfer;
      last_full = full;
      last_reset = !reset_n;
    end

    $display("OUTPUT FIFO COUNTS seed=%0d delay=%0d transfers=%0d bypass_writes=%0d stalled_writes=%0d full=%0d long_stalls=%0d back_to_back=%0d",
             seed, delay, transfers, bypass_writes, stalled_writes, full_entries, long_stalls, back_to_back);
    if (bypass_writes == 0) fail(cycles, "no bypass write");
    if (stalled_writes == 0) fail(cycles, "no write while the output word stalls");
    if (full_entries == 0) fail(cycles, "FIFO never full");
    if (long_stalls == 0) fail(cycles, "no long stall");
    if (back_to_back == 0) fail(cycles, "no back-to-back transfers");
    $display("OUTPUT FIFO RESULT errors=%0d cycles=%0d", errors, cycles);
    $finish;
  end

endmodule
