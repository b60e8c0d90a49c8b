// Unit testbench of the equalizer input: stalls, symbol boundaries, ready timing and resets
`timescale 1ns / 1ps

module tb_eq_in;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         reset_n = 1'b0;
  reg         eq_valid = 1'b0;
  wire        eq_ready;
  reg  [61:0] eq_data = 62'd0;
  reg  [12:0] last_carrier = 13'd7;
  reg         allow_now = 1'b0;
  reg         allow_after = 1'b0;
  wire        port_open;
  wire        port_transfer;
  wire        port_first;
  wire        port_last;
  wire        port_boundary;
  wire        head_valid;
  wire [61:0] head_data;
  wire        head_last;
  reg         take = 1'b0;
  wire        empty;

  ici_eq_in dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .eq_data       (eq_data),
    .last_carrier  (last_carrier),
    .allow_now     (allow_now),
    .allow_after   (allow_after),
    .port_open     (port_open),
    .port_transfer (port_transfer),
    .port_first    (port_first),
    .port_last     (port_last),
    .port_boundary (port_boundary),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .take          (take),
    .empty         (empty)
  );

  // Random numbers
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [61:0] random_data();
    logic [63:0] value = {random_word(), random_word()};
    return value[61:0];
  endfunction

  // Settings and counters
  int carriers;
  int cycle = 0;
  int errors = 0;
  string phase = "reset";
  string trace [0:15];
  int trace_next = 0;

  int cover_close_taken = 0;
  int cover_close_missed = 0;
  int cover_boundary_wait = 0;
  int cover_reopen = 0;
  int cover_skid_full = 0;
  int cover_reset_skid = 0;
  int cover_reset_port = 0;
  int cover_reset_first = 0;
  int cover_release_valid = 0;
  int cover_open_boundary = 0;
  bit boundary_waited = 1'b0;
  int resets = 0;
  int words_out = 0;

  // Stream stand-ins: the equalizer offers words by pattern, the sequencer takes by pattern
  localparam int VALID_NONE = 0;
  localparam int VALID_ALWAYS = 1;
  localparam int VALID_ALTERNATE = 2;
  localparam int VALID_RANDOM = 3;
  localparam int VALID_GAPS = 4;
  localparam int TAKE_NONE = 0;
  localparam int TAKE_ALWAYS = 1;
  localparam int TAKE_ALTERNATE = 2;
  localparam int TAKE_RANDOM = 3;
  localparam int TAKE_PAUSES = 4;

  int valid_mode = VALID_NONE;
  int valid_percent = 50;
  int valid_parity = 0;
  int valid_gap = 0;
  int take_mode = TAKE_NONE;
  int take_percent = 50;
  int take_pause = 0;

  bit         offering = 1'b0;
  logic [61:0] offer_word;
  int         offer_sequence = 0;
  bit         previous_offered = 1'b0;
  logic [61:0] previous_word;

  // Buffer stand-in: symbol s may start once symbol s-3 has left its buffer
  int granted = 3;
  bit grants_manual = 1'b0;
  int free_time [$];
  int free_last = 0;
  int granted_driven = 0;
  int granted_previous = 0;

  // Reference model of the unit
  logic [61:0] queue_data [$];
  int         queue_number [$];
  int         queue_cycle [$];
  int         accepted_total = 0;
  bit         model_ready = 1'b0;
  bit         model_open = 1'b0;
  bit         in_reset = 1'b1;
  bit         release_cycle = 1'b0;

  // Per-cycle samples for the directed checks
  bit sample_ready;
  bit sample_accepted;
  bit sample_allow_now;

  // Reset requests: assert at an offset inside the cycle, release after some edges
  int reset_request = 0;
  int reset_offset = 3;
  int reset_hold = 2;

  task automatic fail(string message);
    if (errors == 0) begin
      $display("trace of the last cycles:");
      for (int i = 0; i < 16; i++) begin
        if (trace[(trace_next + i) % 16] != "") $display("  %s", trace[(trace_next + i) % 16]);
      end
    end
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d phase %s: %s", cycle, phase, message);

    // The model has lost step with the unit by now, so later messages say little
    if (errors == 200) begin
      $display("EQ_IN FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  function automatic bit offer_start();
    case (valid_mode)
      VALID_ALWAYS: return 1'b1;
      VALID_ALTERNATE: return (cycle % 2) == valid_parity;
      VALID_RANDOM: return chance(valid_percent);
      VALID_GAPS: begin
        if (valid_gap > 0) begin
          valid_gap--;
          return 1'b0;
        end
        if (chance(4)) valid_gap = random_range(10, 200);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit take_want();
    case (take_mode)
      TAKE_ALWAYS: return 1'b1;
      TAKE_ALTERNATE: return (cycle % 2) == 0;
      TAKE_RANDOM: return chance(take_percent);
      TAKE_PAUSES: begin
        if (take_pause > 0) begin
          take_pause--;
          return 1'b0;
        end
        if (chance(3)) take_pause = random_range(5, 120);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic model_reset();
    queue_data.delete();
    queue_number.delete();
    queue_cycle.delete();
    accepted_total = 0;
    model_ready = 1'b0;
    model_open = 1'b0;
    offering = 1'b0;
    previous_offered = 1'b0;
    free_time.delete();
    free_last = 0;
    boundary_waited = 1'b0;
    if (!grants_manual) granted = 3;
  endtask

  task automatic assert_reset();
    int skid = queue_data.size();
    if (skid > 0 && queue_cycle[skid - 1] == cycle - 1) begin
      cover_reset_port++;
      skid--;
    end
    if (skid >= 2) cover_reset_skid++;
    reset_n = 1'b0;
    in_reset = 1'b1;
    resets++;
    model_reset();
    #0.1;
    if (eq_ready !== 1'b0) fail("eq_ready high at once after reset asserted");
    if (head_valid !== 1'b0 || empty !== 1'b1) fail("words left at once after reset asserted");
  endtask

  // One clock cycle. Inputs glitch between the edges, the final values are set
  // at 8 ns and everything is sampled at 9 ns. Reset is released 0.2 ns after
  // an edge, as a synchronizer's flop would, because a release in the same time
  // step as the edge races with the flops.
  event cycle_done;

  task automatic step();
    @(cycle_done);
  endtask

  initial begin
    wait (carriers > 0);
    forever run_cycle();
  end

  task automatic run_cycle();
    bit ready_seen;
    bit valid_final;
    bit take_final;
    bit allow_now_final;
    bit allow_after_final;
    logic [61:0] data_final;

    @(posedge clk);
    release_cycle = 1'b0;
    #0.2;
    if (in_reset && reset_request == 0 && reset_hold == 0) begin
      reset_n = 1'b1;
      in_reset = 1'b0;
      release_cycle = 1'b1;
    end else if (in_reset && reset_hold > 0) begin
      reset_hold--;
    end
    #0.8;
    cycle++;

    // Sequencer stand-in grants
    while (!grants_manual && free_time.size() > 0 && free_time[0] <= cycle) begin
      void'(free_time.pop_front());
      granted++;
    end
    granted_previous = granted_driven;
    granted_driven = granted;
    allow_now_final = granted > accepted_total / carriers;
    allow_after_final = granted > accepted_total / carriers + 1;

    // Equalizer stand-in keeps an offered word until it is taken
    if (!offering && !in_reset && offer_start()) begin
      offering = 1'b1;
      offer_word = {offer_sequence[19:0], 42'(random_data())};
      offer_sequence++;
    end
    valid_final = offering;
    data_final = offering ? offer_word : random_data();
    take_final = take_want();

    ready_seen = eq_ready;
    eq_valid = 1'(random_word());
    eq_data = random_data();
    take = 1'(random_word());
    allow_now = 1'(random_word());
    allow_after = 1'(random_word());

    #2;
    if (reset_request != 0 && reset_offset < 5) begin
      assert_reset();
      ready_seen = 1'b0;
    end
    if (eq_ready !== ready_seen) fail("eq_ready moved between the edges");

    #2;
    if (eq_ready !== ready_seen) fail("eq_ready moved between the edges");
    eq_valid = !eq_valid;
    eq_data = random_data();
    take = !take;
    allow_now = !allow_now;

    #2;
    if (reset_request != 0 && reset_offset >= 5) begin
      assert_reset();
      ready_seen = 1'b0;
    end
    reset_request = 0;
    if (eq_ready !== ready_seen) fail("eq_ready moved between the edges");

    #1;
    eq_valid = valid_final;
    eq_data = data_final;
    allow_now = allow_now_final;
    allow_after = allow_after_final;
    take = take_final && head_valid;
    if (eq_ready !== ready_seen) fail("eq_ready moved between the edges");

    #1;
    if (eq_ready !== ready_seen) fail("eq_ready moved between the edges");
    check_cycle();
    ->cycle_done;
  endtask

  // Compares the outputs with the model for this cycle and advances the model
  task automatic check_cycle();
    int push;
    int skid;
    int after;
    int next_carrier;
    int pushed_carrier;
    bit pop;
    bit accepted;
    bit space;
    bit open_next;

    push = (queue_data.size() > 0 && queue_cycle[queue_data.size() - 1] == cycle - 1) ? 1 : 0;
    skid = queue_data.size() - push;
    next_carrier = accepted_total % carriers;
    pushed_carrier = (accepted_total + carriers - 1) % carriers;
    accepted = eq_valid && eq_ready;

    trace[trace_next] = $sformatf(
      "cycle %0d reset_n %b valid %b ready %b data %h take %b head %b %h last %b | transfer %b first %b last %b boundary %b open %b empty %b allow %b%b | model ready %b open %b words %0d skid %0d",
      cycle, reset_n, eq_valid, eq_ready, eq_data, take, head_valid, head_data, head_last,
      port_transfer, port_first, port_last, port_boundary, port_open, empty, allow_now, allow_after,
      model_ready, model_open, accepted_total, skid);
    trace_next = (trace_next + 1) % 16;

    sample_ready = eq_ready;
    sample_accepted = accepted;
    sample_allow_now = allow_now;

    // Stream rule of the equalizer stand-in
    if (previous_offered && !in_reset && !release_cycle) begin
      if (!eq_valid || eq_data !== previous_word) fail("equalizer stand-in dropped a word before it was taken");
    end
    previous_offered = eq_valid && !eq_ready;
    previous_word = eq_data;

    if (in_reset) begin
      if (eq_ready !== 1'b0) fail("eq_ready high during reset");
      if (head_valid !== 1'b0 || empty !== 1'b1) fail("words held during reset");
      if (port_transfer || port_first || port_last) fail("port event during reset");
      if (port_boundary !== 1'b1) fail("not at a boundary during reset");
      if (port_open !== 1'b0) fail("port open during reset");
      return;
    end

    if (release_cycle && eq_ready !== 1'b0) fail("eq_ready high in the first cycle after reset");
    if (release_cycle && eq_valid) cover_release_valid++;

    // Ready and open rules
    if (eq_ready !== model_ready) fail($sformatf("eq_ready %b, expected %b", eq_ready, model_ready));
    if (port_open !== model_open) fail($sformatf("port_open %b, expected %b", port_open, model_open));

    // Port events, one cycle after the transfer
    if (port_transfer !== push[0]) fail($sformatf("port_transfer %b, expected %b", port_transfer, push[0]));
    if (port_first !== (push[0] && pushed_carrier == 0)) fail($sformatf("port_first %b wrong", port_first));
    if (port_last !== (push[0] && pushed_carrier == carriers - 1)) fail($sformatf("port_last %b wrong", port_last));
    if (port_boundary !== (next_carrier == 0)) fail($sformatf("port_boundary %b, expected %b", port_boundary, next_carrier == 0));
    if (port_boundary && empty && queue_data.size() != 0) fail("boundary and empty while an accepted word has not reached the head");
    if (empty !== (queue_data.size() == 0)) fail($sformatf("empty %b with %0d words inside", empty, queue_data.size()));

    // Head of the skid buffer, two cycles after the transfer
    if (head_valid !== (skid > 0)) fail($sformatf("head_valid %b with %0d words in the skid buffer", head_valid, skid));
    if (head_valid && skid > 0) begin
      if (head_data !== queue_data[0]) fail($sformatf("head_data %h, expected %h", head_data, queue_data[0]));
      if (head_last !== (queue_number[0] % carriers == carriers - 1)) fail($sformatf("head_last %b on carrier %0d", head_last, queue_number[0] % carriers));
    end
    pop = take && head_valid && skid > 0;
    if (take && !head_valid) fail("take driven without head_valid");

    // Symbol boundaries
    if (eq_ready && next_carrier == carriers - 1 && !allow_after) begin
      if (accepted) cover_close_taken++;
      else cover_close_missed++;
    end
    if (next_carrier == 0 && eq_valid && !eq_ready && accepted_total > 0) begin
      cover_boundary_wait++;
      boundary_waited = 1'b1;
    end
    if (accepted && next_carrier == 0 && accepted_total > 0) begin
      if (granted_previous <= accepted_total / carriers) fail($sformatf("symbol %0d taken before it was allowed", accepted_total / carriers));
      if (boundary_waited) cover_reopen++;
      boundary_waited = 1'b0;
      if (queue_data.size() > 0 && queue_number[queue_data.size() - 1] == accepted_total - 1 && queue_cycle[queue_data.size() - 1] == cycle - 1) cover_open_boundary++;
    end
    if (accepted && accepted_total == 0 && resets > 1) cover_reset_first++;

    // Next state of the model
    after = skid + push - (pop ? 1 : 0);
    if (after == 3) cover_skid_full++;
    if (after > 3) fail($sformatf("%0d words for the three skid entries", after));
    space = model_ready ? (after <= 1) : (after <= 2);
    if (model_ready && next_carrier == carriers - 1) open_next = allow_after;
    else if (next_carrier == 0) open_next = allow_now;
    else open_next = 1'b1;

    if (pop) begin
      if (queue_number[0] % carriers == carriers - 1) begin
        free_last = (free_last > cycle ? free_last : cycle) + free_delay();
        free_time.push_back(free_last);
      end
      void'(queue_data.pop_front());
      void'(queue_number.pop_front());
      void'(queue_cycle.pop_front());
      words_out++;
    end
    if (accepted) begin
      queue_data.push_back(eq_data);
      queue_number.push_back(accepted_total);
      queue_cycle.push_back(cycle);
      accepted_total++;
      offering = 1'b0;
    end
    model_ready = open_next && space;
    model_open = open_next;
  endtask

  // Time from a symbol leaving the skid buffer to its buffer being free again
  function automatic int free_delay();
    int choice = random_range(0, 9);
    if (choice < 3) return 1;
    if (choice < 7) return random_range(2, 3 * carriers);
    return random_range(3 * carriers, 12 * carriers);
  endfunction

  task automatic reset_and_release(int hold);
    reset_request = 1;
    reset_offset = chance(50) ? 3 : 7;
    reset_hold = hold;
    step();
    while (in_reset) step();
  endtask

  task automatic drain();
    int limit = cycle + 200;
    valid_mode = VALID_NONE;
    take_mode = TAKE_ALWAYS;
    while ((offering || queue_data.size() > 0 || !empty) && cycle < limit) step();
    step();
    step();
    if (queue_data.size() != 0 || head_valid || !empty) fail($sformatf("%0d words never came out", queue_data.size()));
  endtask

  // Full rate across symbol boundaries with every symbol allowed
  task automatic full_rate(int words);
    int first_cycle = -1;
    int last_cycle = -1;
    int count = 0;
    int head_cycle = -1;
    phase = "full_rate";
    grants_manual = 1'b1;
    granted = 1 << 20;
    reset_and_release(2);
    valid_mode = VALID_ALWAYS;
    take_mode = TAKE_ALWAYS;
    while (count < words && cycle < 100000) begin
      step();
      if (sample_accepted) begin
        if (first_cycle < 0) first_cycle = cycle;
        last_cycle = cycle;
        count++;
      end
      if (head_cycle < 0 && head_valid) head_cycle = cycle;
    end
    valid_mode = VALID_NONE;
    drain();
    $display("FIGURE eq_in_cycles_per_word %0.3f", real'(last_cycle - first_cycle + 1) / count);
    $display("FIGURE eq_in_head_latency_cycles %0d", head_cycle - first_cycle);
    if (count != words || last_cycle - first_cycle + 1 != words) fail($sformatf("%0d words in %0d cycles at full rate", count, last_cycle - first_cycle + 1));
    grants_manual = 1'b0;
  endtask

  // Last carrier with the next symbol not allowed, then allowed later
  task automatic closed_boundary(bit offer_when_high, int missed);
    int wait_cycles;
    int expected;
    phase = $sformatf("closed_boundary_%0d_%0d", offer_when_high, missed);
    grants_manual = 1'b1;
    granted = 1;
    reset_and_release(1);
    valid_mode = VALID_ALWAYS;
    take_mode = TAKE_ALWAYS;
    while (accepted_total < carriers - 1) step();
    valid_mode = VALID_NONE;

    // Ready alternates while the last carrier is missing
    expected = 1;
    for (int i = 0; i < 2 * missed; i++) begin
      step();
      if (sample_ready != expected[0]) fail($sformatf("ready %b while the last carrier is missing, expected %b", sample_ready, expected[0]));
      expected = 1 - expected;
    end
    while (model_ready != offer_when_high) step();
    valid_mode = VALID_ALWAYS;
    while (accepted_total < carriers) step();

    // Closed at the boundary with the next word offered
    wait_cycles = random_range(5, 30);
    for (int i = 0; i < wait_cycles; i++) begin
      step();
      if (sample_ready || sample_accepted) fail("next symbol taken while not allowed");
      if (!eq_valid) fail("next symbol not offered");
    end

    // allow_now rises, ready follows a cycle later
    granted = 2;
    step();
    if (!sample_allow_now) fail("allow_now not driven");
    step();
    if (!sample_ready || !sample_accepted) fail("ready did not follow allow_now");
    while (accepted_total < 2 * carriers - 2) step();
    valid_mode = VALID_NONE;
    drain();
    grants_manual = 1'b0;
  endtask

  // Last carrier with the next symbol allowed: no gap at the boundary
  task automatic open_boundary();
    int gaps = 0;
    phase = "open_boundary";
    grants_manual = 1'b1;
    granted = 2;
    reset_and_release(0);
    valid_mode = VALID_ALWAYS;
    take_mode = TAKE_ALWAYS;
    while (accepted_total < carriers + 3) begin
      step();
      if (accepted_total > 0 && !sample_accepted) gaps++;
    end
    if (gaps != 0) fail($sformatf("%0d gaps across an allowed boundary", gaps));
    valid_mode = VALID_NONE;
    drain();
    grants_manual = 1'b0;
  endtask

  // Random offers, takes, grants and resets
  task automatic random_traffic(int length);
    int end_cycle;
    int switch_cycle;
    int reset_cycle;
    int pause_cycle;
    phase = "random";
    grants_manual = 1'b0;
    reset_and_release(1);
    end_cycle = cycle + length;
    switch_cycle = cycle;
    reset_cycle = cycle + random_range(100, carriers < 200 ? 1500 : 16 * carriers);
    pause_cycle = reset_cycle - random_range(1, 6);
    while (cycle < end_cycle) begin
      if (cycle >= switch_cycle) begin
        valid_mode = random_range(1, 4);
        valid_percent = random_range(5, 95);
        valid_parity = random_range(0, 1);
        take_mode = random_range(1, 4);
        take_percent = random_range(5, 95);
        switch_cycle = cycle + random_range(10, carriers < 200 ? 400 : 2 * carriers);
      end
      if (cycle == pause_cycle && chance(60)) begin
        valid_mode = VALID_ALWAYS;
        take_mode = TAKE_NONE;
      end
      if (cycle == reset_cycle) begin
        reset_request = 1;
        reset_offset = chance(50) ? 3 : 7;
        reset_hold = random_range(0, 3);
        if (chance(50)) valid_mode = VALID_ALWAYS;
        reset_cycle = cycle + random_range(100, carriers < 200 ? 1500 : 16 * carriers);
        pause_cycle = reset_cycle - random_range(1, 6);
      end
      step();
    end
    drain();
  endtask

  int seed;
  int last_arg;
  int random_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "no +seed");
    if (!$value$plusargs("last_carrier=%d", last_arg)) $fatal(1, "no +last_carrier");
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 20000;
    random_state = unsigned'(seed) * 32'h9e3779b9 + 32'h7f4a7c15;
    if (random_state == 0) random_state = 1;
    last_carrier = 13'(last_arg);
    carriers = last_arg + 1;

    repeat (3) step();
    full_rate(carriers < 100 ? 40 * carriers : 3 * carriers);
    open_boundary();
    closed_boundary(1'b1, 0);
    closed_boundary(1'b1, 3);
    closed_boundary(1'b0, 2);
    random_traffic(random_cycles);

    $display("counts: resets %0d words %0d closed-taken %0d closed-missed %0d waits %0d reopened %0d open-boundary %0d skid-full %0d reset-skid %0d reset-port %0d reset-first %0d release-valid %0d",
      resets, words_out, cover_close_taken, cover_close_missed, cover_boundary_wait, cover_reopen, cover_open_boundary,
      cover_skid_full, cover_reset_skid, cover_reset_port, cover_reset_first, cover_release_valid);
    phase = "coverage";
    if (cover_close_taken == 0 || cover_close_missed == 0 || cover_boundary_wait == 0 || cover_reopen == 0 ||
        cover_open_boundary == 0 || cover_skid_full == 0 || cover_reset_skid == 0 || cover_reset_port == 0 ||
        cover_reset_first == 0 || cover_release_valid == 0)
      fail("a case was not reached");
    if (errors == 0) $display("EQ_IN RUN DONE");
    else $display("EQ_IN FAIL %0d errors", errors);
    $finish;
  end

endmodule
