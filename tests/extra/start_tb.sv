// Starts from the stopped state: a mode change in one write, and a start that meets a memory test
`timescale 1ns/1ps

module ici_start_tb;

  // Register map
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS  = 12'h00C;
  localparam logic [11:0] SYMBOLS = 12'h014;
  localparam logic [11:0] TWIDDLE = 12'h800;

  localparam int ENABLED       = 0;
  localparam int STOPPED       = 1;
  localparam int TWIDDLE_VALID = 2;
  localparam int BIST_RUNNING  = 3;
  localparam int BIST_REFUSED  = 4;

  localparam int MODE_2K = 0;
  localparam int MODE_4K = 1;
  localparam int MODE_8K = 2;

  // Wait limits in clk cycles (APB and phase search in pclk cycles)
  localparam int     MAX_WORDS        = 1 << 16;
  localparam longint FIRST_WORD_LIMIT = 24;
  localparam longint STALL_LIMIT      = 100_000;
  localparam longint STOP_LIMIT       = 100_000;
  localparam longint BIST_LIMIT       = 25_000;
  localparam longint ANSWER_LIMIT     = 4;
  localparam longint RUN_LIMIT        = 4_000_000;
  localparam int     APB_LIMIT        = 200;
  localparam int     PHASE_LIMIT      = 4_000;

  // Clocks
  real  clk_period = 10.937;
  real  clk_high = 0.0;
  real  pclk_period = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Both halves are whole picoseconds, so the period is exact (10.937 ns is 5.469 low and 5.468 high)
  initial begin
    wait (clk_high > 0.0);
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // Time from the last clk rise to t
  function automatic real clk_phase(input real t);
    real since_first;
    since_first = t - (clk_period - clk_high);
    return since_first - clk_period * $floor(since_first / clk_period);
  endfunction

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Stimulus changes a fifth of a period after an edge, and ports are read
  // only by the samplers at the edge or at these ticks
  task automatic tick();
    @(posedge clk);
    #(clk_period / 5.0);
  endtask

  task automatic ptick();
    @(posedge pclk);
    #(pclk_period / 5.0);
  endtask

  // Ports
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        eq_valid = 1'b0;
  logic [61:0] eq_data = '0;
  wire         eq_ready;
  wire         dm_valid;
  logic        dm_ready = 1'b1;
  wire  [41:0] dm_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire  [7:0]  scan_out;

  ici dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_data(dm_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Reporting
  string test_name;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s: %s", test_name, message);
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  always @(posedge clk)
    if (cycle == RUN_LIMIT)
      $fatal(1, "%s: no end within %0d cycles", test_name, RUN_LIMIT);

  // Words of the whole test, in the order they are sent and expected
  logic [63:0] eq_words [MAX_WORDS];
  logic [63:0] dm_words [MAX_WORDS];
  int          word_total = 0;

  // Stream samplers
  int     eq_count = 0;
  int     dm_count = 0;
  int     mismatches = 0;
  longint eq_cycle [MAX_WORDS];
  longint dm_cycle [MAX_WORDS];

  always @(posedge clk) begin
    if (eq_valid && eq_ready === 1'b1) begin
      eq_cycle[eq_count] = cycle;
      eq_count++;
    end
    if (dm_valid === 1'b1 && dm_ready) begin
      if (dm_count >= word_total)
        fail($sformatf("demapper word %0d (%h) is more than the %0d sent", dm_count, dm_data, word_total));
      else begin
        dm_cycle[dm_count] = cycle;
        if (dm_data !== dm_words[dm_count][41:0]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("demapper word %0d is %h, expected %h", dm_count, dm_data, dm_words[dm_count][41:0]));
        end
      end
      dm_count++;
    end
  end

  // APB master
  logic        apb_ready_seen;
  logic        apb_error_seen;
  logic [31:0] apb_data_seen;
  real         apb_edge_time;
  real         apb_setup_time;
  real         apb_done_time;

  always @(posedge pclk) begin
    apb_ready_seen = apb_pready;
    apb_error_seen = apb_pslverr;
    apb_data_seen = apb_prdata;
    apb_edge_time = $realtime;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    ptick();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    ptick();
    apb_setup_time = apb_edge_time;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      ptick();
      waits++;
      if (waits > APB_LIMIT)
        $fatal(1, "%s: no PREADY within %0d pclk cycles of an access to %h", test_name, APB_LIMIT, address);
    end while (apb_ready_seen !== 1'b1);
    apb_done_time = apb_edge_time;
    if (apb_error_seen !== 1'b0 && apb_error_seen !== 1'b1)
      fail($sformatf("PSLVERR is %b at the end of an access to %h", apb_error_seen, address));
    error = apb_error_seen !== 1'b0;
    read_data = apb_data_seen;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic write_accepted(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write_register(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h was refused with PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned %h", address, data));
  endtask

  function automatic logic [31:0] control_word(input bit enable, input int mode, input int constellation,
                                               input int guard);
    return {25'h0, 2'(guard), 2'(constellation), 2'(mode), enable};
  endfunction

  task automatic wait_stopped(input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_register(STATUS, status);
      if (cycle - start > STOP_LIMIT)
        $fatal(1, "%s: %s: STATUS.stopped not set within %0d cycles", test_name, what, STOP_LIMIT);
    end while (status[STOPPED] !== 1'b1);
  endtask

  // Reset of both domains, longer than the 160 ns minimum
  task automatic reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #400;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10)
      ptick();
  endtask

  // Test cases
  string case_root;
  logic [63:0] file_words [MAX_WORDS];

  typedef struct {
    int mode;
    int constellation;
    int guard;
    int symbols;
    int carriers;
    int cancelled;
    int first;
  } case_t;

  task automatic read_words(input string path, input int count);
    for (int i = 0; i <= count; i++)
      file_words[i] = '1;
    $readmemh(path, file_words);
    if (file_words[count - 1][63:62] !== 2'b00 || file_words[count][63:62] !== 2'b11)
      $fatal(1, "%s: %s does not hold exactly %0d words", test_name, path, count);
  endtask

  // Appends a case, or only its first symbol, to the words of the test. A
  // first symbol is always sent as it came, so its expected words hold alone.
  task automatic load_case(input string name, input bit first_only, output case_t info);
    logic [16:0] fields [8];
    string folder;
    int words;
    folder = {case_root, "/", name};
    for (int i = 0; i < 8; i++)
      fields[i] = 17'h1_0000;
    $readmemh({folder, "/case.hex"}, fields);
    for (int i = 0; i < 6; i++)
      if (fields[i][16] !== 1'b0)
        $fatal(1, "%s: %s/case.hex has no line %0d", test_name, folder, i);
    info.mode = int'(fields[0][15:0]);
    info.constellation = int'(fields[1][15:0]);
    info.guard = int'(fields[2][15:0]);
    info.symbols = int'(fields[3][15:0]);
    info.carriers = int'(fields[4][15:0]);
    info.cancelled = int'(fields[5][15:0]);
    info.first = word_total;
    words = info.symbols * info.carriers;
    if (words < 1 || words >= MAX_WORDS)
      $fatal(1, "%s: %s holds %0d symbols of %0d words", test_name, folder, info.symbols, info.carriers);
    if (first_only) begin
      info.symbols = 1;
      info.cancelled = 0;
    end
    read_words({folder, "/eq.hex"}, words);
    for (int i = 0; i < info.symbols * info.carriers; i++)
      eq_words[word_total + i] = file_words[i];
    read_words({folder, "/dm.hex"}, words);
    for (int i = 0; i < info.symbols * info.carriers; i++)
      dm_words[word_total + i] = file_words[i];
    word_total += info.symbols * info.carriers;
    note($sformatf("case %s: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d carriers used, %0d cancelled",
                   name, info.mode, info.constellation, info.guard, info.symbols, info.carriers, info.cancelled));
  endtask

  task automatic load_twiddle();
    logic [32:0] table_words [512];
    string path;
    path = {case_root, "/twiddle.hex"};
    for (int i = 0; i < 512; i++)
      table_words[i] = {1'b1, 32'h0};
    $readmemh(path, table_words);
    for (int i = 0; i < 512; i++) begin
      if (table_words[i][32] !== 1'b0)
        $fatal(1, "%s: %s has no word %0d", test_name, path, i);
      write_accepted(TWIDDLE + 12'(4 * i), table_words[i][31:0]);
    end
  endtask

  // Equalizer at full rate
  task automatic send(input int first, input int count);
    int taken;
    longint stalled;
    stalled = 0;
    tick();
    while (eq_count < first + count) begin
      eq_data = eq_words[eq_count][61:0];
      eq_valid = 1'b1;
      taken = eq_count;
      tick();
      stalled = (eq_count == taken) ? stalled + 1 : 0;
      if (stalled > STALL_LIMIT)
        $fatal(1, "%s: eq_ready low for %0d cycles at word %0d", test_name, STALL_LIMIT, eq_count);
    end
    eq_valid = 1'b0;
  endtask

  // The first symbol after a start must leave as it came, at most 24 cycles after its last carrier
  task automatic watch_first(input string label, input int first, input int carriers);
    longint last;
    longint start;
    start = cycle;
    while (eq_count < first + carriers) begin
      tick();
      if (cycle - start > STALL_LIMIT)
        $fatal(1, "%s: %s: the first symbol was not taken within %0d cycles", test_name, label, STALL_LIMIT);
    end
    last = eq_cycle[first + carriers - 1];
    while (dm_count <= first) begin
      tick();
      if (cycle - last > FIRST_WORD_LIMIT + 1) begin
        fail($sformatf("%s: the first symbol was held: no demapper word within %0d cycles of its last carrier (cycle %0d)",
                       label, FIRST_WORD_LIMIT, last));
        return;
      end
    end
    if (dm_cycle[first] - last > FIRST_WORD_LIMIT)
      fail($sformatf("%s: first demapper word %0d cycles after the last carrier of the first symbol",
                     label, dm_cycle[first] - last));
    else
      note($sformatf("%s: first demapper word %0d cycles after the last carrier of the first symbol",
                     label, dm_cycle[first] - last));
  endtask

  // One run from a start in one CONTROL write to a stop
  task automatic run(input string label, input int mode, input case_t source, input case_t settings);
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] status;
    int words;
    words = source.symbols * source.carriers;
    if (eq_count != source.first || dm_count != source.first)
      fail($sformatf("%s: %0d words sent and %0d received before the run, expected %0d",
                     label, eq_count, dm_count, source.first));

    value = control_word(1'b1, mode, settings.constellation, settings.guard);
    write_accepted(CONTROL, value);
    read_register(CONTROL, readback);
    if (readback !== value)
      fail($sformatf("%s: CONTROL reads %h after a start with %h", label, readback, value));
    read_register(STATUS, status);
    if (status[ENABLED] !== 1'b1 || status[STOPPED] !== 1'b0)
      fail($sformatf("%s: STATUS reads %h after the start", label, status));

    fork
      send(source.first, words);
      if (mode != MODE_8K)
        watch_first(label, source.first, source.carriers);
    join

    write_accepted(CONTROL, value & ~32'h1);
    wait_stopped(label);
    if (dm_count != source.first + words)
      fail($sformatf("%s: %0d demapper words after the stop, expected %0d", label, dm_count - source.first, words));
    else
      note($sformatf("%s: %0d words sent and received, %0d mismatches so far", label, words, mismatches));
  endtask

  task automatic check_symbols(input string label, input int sent, input int cancelled);
    logic [31:0] symbols;
    read_register(SYMBOLS, symbols);
    if (symbols !== {16'(cancelled), 16'(sent)})
      fail($sformatf("%s: SYMBOLS reads %0d sent and %0d cancelled, expected %0d and %0d",
                     label, symbols[15:0], symbols[31:16], sent, cancelled));
  endtask

  // 2K and 4K runs, each started in one write after an 8K run, with no rst_n between
  task automatic mode_change();
    case_t lead_2k;
    case_t case_2k;
    case_t lead_4k;
    case_t case_4k;
    logic [31:0] status;
    int sent;
    int cancelled;

    load_case("pass_8k", 1'b1, lead_2k);
    load_case("qpsk_2k", 1'b0, case_2k);
    load_case("pass_8k", 1'b1, lead_4k);
    load_case("qam16_4k", 1'b0, case_4k);
    if (lead_2k.mode != MODE_8K || case_2k.mode != MODE_2K || case_4k.mode != MODE_4K)
      $fatal(1, "%s: the cases are not of the modes 8K, 2K and 4K", test_name);

    reset();
    load_twiddle();
    read_register(STATUS, status);
    if (status[TWIDDLE_VALID] !== 1'b1 || status[STOPPED] !== 1'b1)
      fail($sformatf("STATUS reads %h after the twiddle tables were loaded", status));

    run("8K run before 2K", MODE_8K, lead_2k, case_2k);
    check_symbols("8K run before 2K", 1, 0);
    run("2K run", MODE_2K, case_2k, case_2k);
    sent = 1 + case_2k.symbols;
    cancelled = case_2k.cancelled;
    check_symbols("2K run", sent, cancelled);

    run("8K run before 4K", MODE_8K, lead_4k, case_4k);
    sent += 1;
    check_symbols("8K run before 4K", sent, cancelled);
    run("4K run", MODE_4K, case_4k, case_4k);
    sent += case_4k.symbols;
    cancelled += case_4k.cancelled;
    check_symbols("4K run", sent, cancelled);

    if (mismatches > 0)
      fail($sformatf("%0d of %0d demapper words differ from the cases", mismatches, word_total));
  endtask

  // Memory test from a stopped canceller, which must pass
  task automatic memory_test(input string label);
    longint start;
    @(negedge clk);
    bist_start = 1'b1;
    start = cycle;
    do begin
      tick();
      if (cycle - start > ANSWER_LIMIT)
        $fatal(1, "%s: %s: bist_done did not fall on an accepted bist_start", test_name, label);
    end while (bist_done !== 1'b0);
    do begin
      tick();
      if (cycle - start > BIST_LIMIT)
        $fatal(1, "%s: %s: no bist_done within %0d cycles", test_name, label, BIST_LIMIT);
    end while (bist_done !== 1'b1);
    if (bist_fail !== 1'b0)
      fail($sformatf("%s: the memory test failed", label));
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // A start written while a bist_start edge arrives. The setup edge of the
  // write is placed phase ns after a clk rise, and bist_start rises at the
  // falling clk edge before the rise that is offset cycles after the first
  // rise that follows the setup edge. Times in the notes are from the setup edge.
  logic [31:0] control_now;

  task automatic race_trial(input real phase, input int offset, output bit started);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] readback;
    logic [31:0] status;
    bit   error;
    bit   accepted;
    bit   refused;
    int   tries;
    longint answer;
    real  setup;
    real  edge_time;
    real  sample_time;
    string outcome;

    if (bist_done !== 1'b1 || bist_fail !== 1'b0 || bist_start !== 1'b0)
      $fatal(1, "%s: a trial began with bist_done %b and bist_fail %b", test_name, bist_done, bist_fail);
    old_value = control_now;
    new_value = control_word(1'b1, MODE_8K, (old_value[4:3] == 2'd1) ? 2 : 1, int'(old_value[6:5]));

    // Pick the pclk edge whose setup edge falls at the phase
    tries = 0;
    do begin
      ptick();
      tries++;
      if (tries > PHASE_LIMIT)
        $fatal(1, "%s: no pclk edge within 0.1 ns of phase %.3f ns", test_name, phase);
    end while (clk_phase(apb_edge_time + 2.0 * pclk_period) < phase - 0.1
               || clk_phase(apb_edge_time + 2.0 * pclk_period) > phase + 0.1);
    setup = apb_edge_time + 2.0 * pclk_period;

    accepted = 1'b0;
    refused = 1'b0;
    fork
      write_register(CONTROL, new_value, error);
      begin
        sample_time = setup + clk_period - clk_phase(setup) + offset * clk_period;
        #(sample_time - (clk_period - clk_high) - $realtime);
        bist_start = 1'b1;
        edge_time = $realtime;
        answer = 0;
        while (answer < ANSWER_LIMIT && !accepted && !refused) begin
          tick();
          answer++;
          accepted = bist_done === 1'b0;
          refused = bist_done === 1'b1 && bist_fail === 1'b1;
        end
      end
    join
    if (apb_setup_time < setup - 0.01 || apb_setup_time > setup + 0.01)
      $fatal(1, "%s: setup edge at %.3f ns, planned at %.3f ns", test_name, apb_setup_time, setup);

    read_register(CONTROL, readback);
    read_register(STATUS, status);
    started = !error && readback === new_value && refused;
    if (started) begin
      outcome = "started, memory test refused";
      for (int i = 0; i < 10 && status[STOPPED] !== 1'b0; i++)
        read_register(STATUS, status);
      if (status[STOPPED] !== 1'b0 || status[BIST_RUNNING] !== 1'b0 || status[BIST_REFUSED] !== 1'b1)
        fail($sformatf("offset %0d: STATUS reads %h after an accepted start and a refused bist_start", offset, status));
      if (answer != 1)
        fail($sformatf("offset %0d: bist_done and bist_fail rose %0d cycles after the refused edge", offset, answer));
      if (sample_time < setup)
        fail($sformatf("offset %0d: a bist_start edge sampled before the start's setup edge was refused", offset));
    end
    else if (error && readback === old_value && accepted) begin
      outcome = "memory test ran, start refused";
      if (status[STOPPED] !== 1'b1 || status[BIST_RUNNING] !== 1'b1 || status[BIST_REFUSED] !== 1'b0)
        fail($sformatf("offset %0d: STATUS reads %h during an accepted memory test", offset, status));
      if (edge_time > apb_done_time)
        fail($sformatf("offset %0d: a bist_start edge after the start had completed began a memory test", offset));
    end
    else begin
      outcome = "neither";
      fail($sformatf("offset %0d: write %s, CONTROL reads %h (was %h, written %h), bist_start edge %s, STATUS reads %h",
                     offset, error ? "refused with PSLVERR" : "completed without PSLVERR", readback, old_value,
                     new_value, accepted ? "started a test" : refused ? "refused" : "not answered", status));
    end
    note($sformatf("phase %.2f ns, offset %0d: edge sampled at %.2f ns, answered in %0d cycles, write done at %.2f ns: %s",
                   phase, offset, sample_time - setup, answer, apb_done_time - setup, outcome));

    // Back to a stopped canceller with bist_done high and bist_fail low
    if (accepted) begin
      do begin
        tick();
        if ($realtime - edge_time > BIST_LIMIT * clk_period)
          $fatal(1, "%s: offset %0d: no bist_done within %0d cycles", test_name, offset, BIST_LIMIT);
      end while (bist_done !== 1'b1);
      if (bist_fail !== 1'b0)
        fail($sformatf("offset %0d: the memory test failed", offset));
    end
    @(negedge clk);
    bist_start = 1'b0;
    write_accepted(CONTROL, readback & ~32'h1);
    wait_stopped("stop after a trial");
    control_now = readback & ~32'h1;
    if (bist_fail !== 1'b0)
      memory_test("memory test after a trial");
  endtask

  task automatic start_race();
    real phase;
    bit  started;
    int  starts;
    int  tests;
    reset();
    control_now = control_word(1'b0, MODE_8K, 1, 0);
    write_accepted(CONTROL, control_now);
    memory_test("first memory test");
    for (int step = 0; step < 3; step++) begin
      phase = (0.2 + 0.3 * step) * clk_period;
      starts = 0;
      tests = 0;
      for (int offset = -2; offset <= 14; offset++) begin
        race_trial(phase, offset, started);
        if (started)
          starts++;
        else
          tests++;
      end
      // Without both outcomes the sweep missed the cycle in which the write lands
      if (starts == 0 || tests == 0)
        fail($sformatf("phase %.2f ns: %0d starts and %0d memory tests, expected both", phase, starts, tests));
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.937;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mode_change";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    $display("%s: clk period %.3f ns, pclk period %.3f ns", test_name, clk_period, pclk_period);
    case (test_name)
      "mode_change": mode_change();
      "start_race":  start_race();
      default:       $fatal(1, "unknown test %s, expected mode_change or start_race", test_name);
    endcase
    if (errors > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%s: FAIL, %0d errors", test_name, errors);
    end
    $display("ici_start_tb %s PASS", test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
