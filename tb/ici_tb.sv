// Ottrelite-ICI top-level testbench
`timescale 1ns/1ps

module ici_tb;

  // Register map
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam logic [11:0] IDLE_LIMIT_ADDRESS  = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h00C;
  localparam logic [11:0] ITERATION_ADDRESS   = 12'h010;
  localparam logic [11:0] SYMBOLS_ADDRESS     = 12'h014;
  localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h018;
  localparam logic [11:0] TWIDDLE_ADDRESS     = 12'h800;

  localparam logic [31:0] ID_VALUE         = 32'h4943_4901;
  localparam logic [31:0] IDLE_LIMIT_RESET = 32'h0002_0000;
  localparam logic [31:0] STATUS_RESET     = 32'h0000_0002;

  localparam int STATUS_ENABLE        = 0;
  localparam int STATUS_STOPPED       = 1;
  localparam int STATUS_TWIDDLE_VALID = 2;
  localparam int STATUS_BIST_RUNNING  = 3;
  localparam int STATUS_BIST_REFUSED  = 4;
  localparam int STATUS_ITERATING     = 6;

  localparam int MODE_2K = 0;
  localparam int MODE_4K = 1;
  localparam int MODE_8K = 2;

  localparam int MAX_WORDS   = 1 << 17;
  localparam int MAX_SYMBOLS = 64;

  // Throughput and test lengths
  localparam int  SYMBOL_CYCLES_4K   = 42240;
  localparam int  ITERATION_LIMIT_4K = 32000;
  localparam int  ITERATION_LIMIT_2K = 21120;
  localparam int  BIST_CYCLES        = 20480;
  localparam real RESET_MIN_NS       = 160.0;

  // Bench allowances. The iteration figure seen at the ports exceeds ITERATION
  // by the input and output pipelines.
  localparam int FIGURE_ALLOWANCE = 48;
  localparam int BIST_PIPELINE    = 64;
  localparam int IDLE_ALLOWANCE   = 512;
  localparam int FIRST_ALLOWANCE  = 64;
  localparam int APB_TIMEOUT      = 400;

  // An answer that reached the pclk half before rst_n did may complete normally
  localparam real LATE_RESET_NS   = 60.0;

  // Clocks
  real clk_period_ns  = 10.937;
  real pclk_period_ns = 20.0;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 10.937;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Stimulus changes a fifth of a period after the edge, and the bench reads
  // the ports only in samplers at the edge. Simulators differ in when a task
  // waiting on an edge resumes, so no task reads a port at the edge itself.
  task automatic tick();
    @(posedge clk);
    #(clk_period_ns / 5.0);
  endtask

  task automatic ptick();
    @(posedge pclk);
    #(pclk_period_ns / 5.0);
  endtask

  // Ports
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        eq_valid = 1'b0;
  logic [61:0] eq_data = '0;
  wire         eq_ready;
  wire         dm_valid;
  logic        dm_ready = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers from our own generator, so that every simulator draws the same
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // Scan inputs are ignored outside scan test
  always @(posedge clk)
    scan_in <= 8'(random_word());

  // Port samplers
  longint eq_transfers = 0;
  logic   apb_edge_ready = 1'b0;
  logic   apb_edge_error = 1'b0;
  logic [31:0] apb_edge_data = '0;
  real    apb_edge_ns = 0.0;

  always @(posedge clk)
    if (eq_valid && eq_ready === 1'b1)
      eq_transfers++;

  always @(posedge pclk) begin
    apb_edge_ready = apb_pready;
    apb_edge_error = apb_pslverr;
    apb_edge_data = apb_prdata;
    apb_edge_ns = $realtime;
  end

  // Error reporting
  int errors = 0;
  string test_name;

  int printed_errors = 0;

  task automatic fail(input string message);
    errors++;
    printed_errors++;
    if (printed_errors <= 60)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (printed_errors == 60)
      $display("further errors are only counted");
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog, in clk cycles from the start of the run
  longint watchdog_cycles = 3_000_000;

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the test did not end within %0d cycles", watchdog_cycles));
      finish_bench();
    end

  // Test cases written by the model
  string case_root;
  string case_name;
  logic [63:0] eq_words [MAX_WORDS];
  logic [63:0] dm_words [MAX_WORDS];
  logic [32:0] twiddle_words [512];
  logic [32:0] case_fields [8];
  int case_mode;
  int case_constellation;
  int case_guard;
  int case_symbols;
  int case_carriers;
  int case_cancelled;
  int case_gap;

  function automatic int carriers_of_mode(input int mode);
    case (mode)
      MODE_2K: return 1705;
      MODE_4K: return 3409;
      default: return 6817;
    endcase
  endfunction

  // Standard twiddle table, checked against its formula
  task automatic load_twiddle_file();
    string path;
    int differences;
    path = {case_root, "/twiddle.hex"};
    for (int i = 0; i < 512; i++)
      twiddle_words[i] = {1'b1, 32'h0};
    $readmemh(path, twiddle_words);
    differences = 0;
    for (int m = 1; m <= 512; m++) begin
      real angle;
      int cosine;
      int sine;
      logic [31:0] expected;
      angle = 2.0 * 3.14159265358979323846 * m / 4096.0;
      cosine = int'($floor(32768.0 * $cos(angle) + 0.5));
      if (cosine > 32767)
        cosine = 32767;
      sine = int'($floor(32768.0 * $sin(angle) + 0.5));
      expected = {16'(cosine), 16'(sine)};
      if (twiddle_words[m - 1] !== {1'b0, expected}) begin
        differences++;
        if (differences <= 4)
          fail($sformatf("%s word %0d is %h, the table gives %h", path, m - 1, twiddle_words[m - 1], expected));
      end
    end
    if (differences > 0)
      fail($sformatf("%s differs from the twiddle table in %0d words", path, differences));
  endtask

  task automatic load_case(input string name);
    string path;
    int words;
    case_name = name;
    path = {case_root, "/", name, "/case.hex"};
    for (int i = 0; i < 8; i++)
      case_fields[i] = {1'b1, 32'h0};
    $readmemh(path, case_fields);
    for (int i = 0; i < 7; i++)
      if (case_fields[i][32] !== 1'b0) begin
        fail($sformatf("%s has no field %0d", path, i));
        finish_bench();
      end
    case_mode = int'(case_fields[0][31:0]);
    case_constellation = int'(case_fields[1][31:0]);
    case_guard = int'(case_fields[2][31:0]);
    case_symbols = int'(case_fields[3][31:0]);
    case_carriers = int'(case_fields[4][31:0]);
    case_cancelled = int'(case_fields[5][31:0]);
    case_gap = (case_fields[6][31:0] >= 32'(case_symbols)) ? -1 : int'(case_fields[6][31:0]);
    if (case_mode > MODE_8K || case_constellation > 2 || case_guard > 3
        || case_carriers != carriers_of_mode(case_mode) || case_symbols < 1 || case_symbols > MAX_SYMBOLS
        || case_symbols * case_carriers >= MAX_WORDS) begin
      fail($sformatf("%s holds a case that the bench cannot run: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d",
                     path, case_mode, case_constellation, case_guard, case_symbols, case_carriers));
      finish_bench();
    end
    words = case_symbols * case_carriers;
    for (int i = 0; i <= words; i++) begin
      eq_words[i] = '1;
      dm_words[i] = '1;
    end
    $readmemh({case_root, "/", name, "/eq.hex"}, eq_words);
    $readmemh({case_root, "/", name, "/dm.hex"}, dm_words);
    if (eq_words[words - 1][63:62] !== 2'b00 || eq_words[words][63:62] !== 2'b11)
      fail($sformatf("%s/eq.hex does not hold exactly %0d words", name, words));
    if (dm_words[words - 1][63:42] !== 22'h0 || dm_words[words][63:62] !== 2'b11)
      fail($sformatf("%s/dm.hex does not hold exactly %0d words", name, words));
    note($sformatf("case %s: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d carriers, %0d cancelled, gap after %0d",
                   name, case_mode, case_constellation, case_guard, case_symbols, case_carriers, case_cancelled, case_gap));
  endtask

  // APB master. One access at a time, as APB allows.
  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    bit          timed_out;
    real         start_ns;
    real         end_ns;
  } apb_result_t;

  bit   apb_busy = 1'b0;
  bit   presetn_fell = 1'b0;
  event apb_setup_phase;

  always @(negedge presetn)
    presetn_fell = 1'b1;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output apb_result_t result);
    while (apb_busy)
      ptick();
    apb_busy = 1'b1;
    ptick();
    presetn_fell = 1'b0;
    result.waits = 0;
    result.aborted = 1'b0;
    result.timed_out = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'(random_word());
    ->apb_setup_phase;
    ptick();
    result.start_ns = apb_edge_ns;
    apb_penable = 1'b1;
    forever begin
      ptick();
      if (presetn_fell || presetn !== 1'b1) begin
        result.aborted = 1'b1;
        break;
      end
      if (apb_edge_ready === 1'b1)
        break;
      if (apb_edge_ready !== 1'b0)
        fail($sformatf("apb_pready is %b during an access to %h", apb_edge_ready, address));
      result.waits++;
      if (result.waits > APB_TIMEOUT) begin
        result.timed_out = 1'b1;
        break;
      end
    end
    result.end_ns = apb_edge_ns;
    result.data = apb_edge_data;
    result.error = apb_edge_error === 1'b1;
    if (!result.aborted && !result.timed_out && apb_edge_error !== 1'b0 && apb_edge_error !== 1'b1)
      fail($sformatf("apb_pslverr is %b at the end of an access to %h", apb_edge_error, address));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_pstrb = 4'(random_word());
    apb_busy = 1'b0;
  endtask

  function automatic string register_name(input logic [11:0] address);
    if (address >= TWIDDLE_ADDRESS)
      return $sformatf("TWIDDLE[%0d]", (address - TWIDDLE_ADDRESS) >> 2);
    case (address & 12'hFFC)
      ID_ADDRESS:          return "ID";
      CONTROL_ADDRESS:     return "CONTROL";
      IDLE_LIMIT_ADDRESS:  return "IDLE_LIMIT";
      STATUS_ADDRESS:      return "STATUS";
      ITERATION_ADDRESS:   return "ITERATION";
      SYMBOLS_ADDRESS:     return "SYMBOLS";
      BIST_RESULT_ADDRESS: return "BIST_RESULT";
      default:             return $sformatf("offset %h", address);
    endcase
  endfunction

  // Checks a completed access. A read that fails must return zero.
  task automatic check_response(input apb_result_t result, input bit write, input logic [11:0] address,
                                input bit expect_error, input string what);
    string access;
    if (write)
      access = $sformatf("write to %s (%s)", register_name(address), what);
    else
      access = $sformatf("read of %s (%s)", register_name(address), what);
    if (result.timed_out)
      fail({access, ": apb_pready never rose"});
    else if (result.aborted)
      fail({access, ": ended by presetn"});
    else if (result.error != expect_error)
      fail($sformatf("%s: PSLVERR is %0d, expected %0d", access, result.error, expect_error));
    else if (!write && result.error && result.data !== 32'h0)
      fail($sformatf("%s: a failed read returned %h", access, result.data));
    else if (!write && $isunknown(result.data))
      fail($sformatf("%s: read data %h is unknown", access, result.data));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input string what);
    apb_result_t result;
    apb_transfer(1'b1, address, data, 4'hF, result);
    check_response(result, 1'b1, address, 1'b0, what);
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    apb_result_t result;
    apb_transfer(1'b1, address, data, 4'hF, result);
    check_response(result, 1'b1, address, 1'b1, what);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input string what);
    apb_result_t result;
    apb_transfer(1'b0, address, 32'h0, 4'h0, result);
    check_response(result, 1'b0, address, 1'b0, what);
    data = result.data;
  endtask

  task automatic apb_read_refused(input logic [11:0] address, input string what);
    apb_result_t result;
    apb_transfer(1'b0, address, 32'h0, 4'h0, result);
    check_response(result, 1'b0, address, 1'b1, what);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h (%s)", register_name(address), data, expected, mask, what));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDRESS, status, "status");
  endtask

  task automatic wait_status(input int bit_index, input bit value, input longint timeout_cycles, input string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + timeout_cycles;
    forever begin
      read_status(status);
      if (status[bit_index] === value)
        return;
      if (cycle > deadline) begin
        fail($sformatf("STATUS bit %0d did not become %0d within %0d cycles (%s), STATUS %h",
                       bit_index, value, timeout_cycles, what, status));
        return;
      end
      repeat (16)
        ptick();
    end
  endtask

  function automatic logic [31:0] status_value(input bit enable, input bit stopped, input bit twiddle_valid);
    return (32'(enable) << STATUS_ENABLE) | (32'(stopped) << STATUS_STOPPED) | (32'(twiddle_valid) << STATUS_TWIDDLE_VALID);
  endfunction

  // Status bits 0 to 5, without the iteration bit that changes by itself
  localparam logic [31:0] STATUS_STATE_MASK = 32'hFFFF_FFBF;

  function automatic logic [31:0] control_value(input int mode, input int constellation, input int guard, input bit enable);
    return (32'(guard) << 5) | (32'(constellation) << 3) | (32'(mode) << 1) | 32'(enable);
  endfunction

  // Outputs that must be low while a reset is active
  bit reset_checks = 1'b0;
  int rst_low_edges = 0;
  int presetn_low_edges = 0;
  int reset_grace = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_checks && rst_low_edges >= reset_grace) begin
        if (eq_ready !== 1'b0)
          fail($sformatf("eq_ready is %b while rst_n is low", eq_ready));
        if (dm_valid !== 1'b0)
          fail($sformatf("dm_valid is %b while rst_n is low", dm_valid));
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          fail($sformatf("bist_done %b, bist_fail %b while rst_n is low", bist_done, bist_fail));
      end
      rst_low_edges++;
    end else begin
      rst_low_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      if (reset_checks && presetn_low_edges >= reset_grace)
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail($sformatf("apb_pready %b, apb_pslverr %b while presetn is low", apb_pready, apb_pslverr));
      presetn_low_edges++;
    end else begin
      presetn_low_edges = 0;
    end
  end

  // Resets assert between clock edges, to stay clear of both clocks
  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_both(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Time after rst_n rises within which clk-domain registers answer
  function automatic real register_ready_ns();
    return 6.0 * pclk_period_ns;
  endfunction

  task automatic settle_after_reset();
    #(register_ready_ns() + 2.0 * pclk_period_ns);
    ptick();
  endtask

  // Stream bookkeeping, one pass of a case
  int     pass_words = 0;
  int     eq_accepted = 0;
  int     dm_received = 0;
  int     dm_mismatches = 0;
  longint first_eq_cycle [MAX_SYMBOLS];
  longint last_eq_cycle [MAX_SYMBOLS];
  longint first_dm_cycle [MAX_SYMBOLS];
  longint last_dm_cycle [MAX_SYMBOLS];
  bit     symbol_cancelled [MAX_SYMBOLS];
  longint last_eq_transfer = 0;
  bit     stream_checks = 1'b0;
  bit     input_open = 1'b0;
  bit     output_quiet = 1'b0;
  bit     ready_low_expected = 1'b0;
  int     close_after_words = -1;

  // Symbols sent and cancelled since the last rst_n
  int sent_expected = 0;
  int cancelled_expected = 0;
  int sent_8k = 0;

  task automatic begin_pass();
    pass_words = case_symbols * case_carriers;
    eq_accepted = 0;
    dm_received = 0;
    dm_mismatches = 0;
    close_after_words = -1;
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      first_eq_cycle[s] = -1;
      last_eq_cycle[s] = -1;
      first_dm_cycle[s] = -1;
      last_dm_cycle[s] = -1;
      symbol_cancelled[s] = 1'b0;
    end

    // Framing: a symbol is cancelled when it has a predecessor and a successor
    // in the same run of symbols. A gap or a stop after symbol case_gap ends a run.
    if (case_mode != MODE_8K) begin
      int count;
      count = 0;
      for (int s = 1; s < case_symbols - 1; s++)
        if (s != case_gap && s != case_gap + 1) begin
          symbol_cancelled[s] = 1'b1;
          count++;
        end
      if (count != case_cancelled)
        fail($sformatf("case %s says %0d cancelled symbols, the framing rules give %0d", case_name, case_cancelled, count));
    end
    output_quiet = 1'b0;
    input_open = 1'b1;
    stream_checks = 1'b1;
  endtask

  always @(posedge clk) begin
    if (stream_checks && rst_n === 1'b1 && eq_valid && eq_ready === 1'b1) begin
      if (!input_open)
        fail($sformatf("word %0d was accepted while the input must be closed", eq_accepted));
      if (eq_accepted >= pass_words) begin
        fail("a word was accepted beyond the end of the case");
      end else begin
        int symbol;
        int carrier;
        symbol = eq_accepted / case_carriers;
        carrier = eq_accepted % case_carriers;
        if (carrier == 0)
          first_eq_cycle[symbol] = cycle;
        if (carrier == case_carriers - 1)
          last_eq_cycle[symbol] = cycle;
      end
      eq_accepted++;
      last_eq_transfer = cycle;
      if (eq_accepted == close_after_words)
        input_open = 1'b0;
    end
    if (ready_low_expected && eq_ready !== 1'b0)
      fail($sformatf("eq_ready is %b while the canceller is stopped", eq_ready));
  end

  function automatic string carrier_fields(input logic [41:0] word);
    return $sformatf("Z (%0d, %0d) CSI %0d class %0d decision %0d,%0d",
                     $signed(word[41:29]), $signed(word[28:16]), word[15:8], word[7:6], word[5:3], word[2:0]);
  endfunction

  function automatic string role_name(input bit cancelled);
    string name;
    if (cancelled)
      name = "cancelled";
    else
      name = "sent as it came";
    return name;
  endfunction

  logic        dm_stalled = 1'b0;
  logic [41:0] dm_held = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      dm_stalled = 1'b0;
    end else if (stream_checks) begin
      if (dm_valid !== 1'b0 && dm_valid !== 1'b1)
        fail($sformatf("dm_valid is %b", dm_valid));
      if (dm_stalled && (dm_valid !== 1'b1 || dm_data !== dm_held))
        fail($sformatf("dm_valid %b or dm_data %h changed while dm_ready was low (word %h)", dm_valid, dm_data, dm_held));
      if (output_quiet && dm_valid === 1'b1)
        fail("dm_valid rose when no word may be sent");
      if (dm_valid === 1'b1 && dm_ready) begin
        if (dm_received >= pass_words) begin
          fail($sformatf("word beyond the end of the case: %h", dm_data));
        end else begin
          int symbol;
          int carrier;
          symbol = dm_received / case_carriers;
          carrier = dm_received % case_carriers;
          if (dm_received >= eq_accepted)
            fail($sformatf("output word %0d left before its carrier arrived", dm_received));
          if (dm_data !== dm_words[dm_received][41:0]) begin
            dm_mismatches++;
            if (dm_mismatches <= 8)
              fail($sformatf("%s symbol %0d carrier %0d (%s): got %h (%s), expected %h (%s)",
                             case_name, symbol, carrier, role_name(symbol_cancelled[symbol]),
                             dm_data, carrier_fields(dm_data),
                             dm_words[dm_received][41:0], carrier_fields(dm_words[dm_received][41:0])));
            else
              errors++;
          end
          if (carrier == 0)
            first_dm_cycle[symbol] = cycle;
          if (carrier == case_carriers - 1)
            last_dm_cycle[symbol] = cycle;
        end
        dm_received++;
      end
      dm_stalled = dm_valid === 1'b1 && !dm_ready;
      dm_held = dm_data;
    end
  end

  // Demapper: dm_ready_percent of cycles ready, held low while dm_hold is set
  int dm_ready_percent = 100;
  bit dm_hold = 1'b0;

  always @(posedge clk)
    dm_ready <= !dm_hold && (dm_ready_percent >= 100 || random_below(100) < dm_ready_percent);

  // Equalizer. The word is held until it is taken, and the data is noise between words.
  int pace_cycles = 0;
  int bubble_percent = 0;
  int bubble_max = 1;
  int pause_symbol = -1;
  int pause_word = 0;
  int pause_cycles = 0;
  int gap_symbol = -1;
  int gap_cycles = 0;
  int hold_symbol = -1;
  bit hold_release = 1'b0;
  bit driver_abort = 1'b0;
  bit driver_busy = 1'b0;

  task automatic idle_cycle();
    eq_valid = 1'b0;
    eq_data = {random_word(), random_word()};
    tick();
  endtask

  task automatic send_word(input int index);
    longint target;
    target = eq_transfers + 1;
    eq_valid = 1'b1;
    eq_data = eq_words[index][61:0];
    do
      tick();
    while (eq_transfers < target && !driver_abort);
  endtask

  task automatic drive_symbols(input int first, input int last);
    longint origin;
    driver_busy = 1'b1;
    tick();
    origin = cycle;
    for (int s = first; s <= last && !driver_abort; s++) begin
      if (pace_cycles > 0)
        while (cycle < origin + longint'(s - first) * pace_cycles)
          idle_cycle();
      if (s == gap_symbol)
        repeat (gap_cycles)
          idle_cycle();
      if (s == hold_symbol)
        while (!hold_release && !driver_abort)
          idle_cycle();
      for (int w = 0; w < case_carriers && !driver_abort; w++) begin
        if (s == pause_symbol && w == pause_word)
          repeat (pause_cycles)
            idle_cycle();
        else if (bubble_percent > 0 && random_below(100) < bubble_percent)
          repeat (1 + random_below(bubble_max))
            idle_cycle();
        send_word(s * case_carriers + w);
      end
    end
    eq_valid = 1'b0;
    eq_data = {random_word(), random_word()};
    driver_busy = 1'b0;
  endtask

  task automatic reset_driver_settings();
    pace_cycles = 0;
    bubble_percent = 0;
    bubble_max = 1;
    pause_symbol = -1;
    pause_cycles = 0;
    gap_symbol = -1;
    gap_cycles = 0;
    hold_symbol = -1;
    hold_release = 1'b0;
    driver_abort = 1'b0;
    dm_ready_percent = 100;
    dm_hold = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      tick();
  endtask

  task automatic wait_words_accepted(input int count, input longint timeout_cycles);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (eq_accepted < count && cycle < deadline)
      tick();
    if (eq_accepted < count)
      fail($sformatf("only %0d of %0d words were accepted within %0d cycles", eq_accepted, count, timeout_cycles));
  endtask

  // Waits until every word of the pass has left, or output stops for too long
  task automatic wait_output(input int count, input longint stall_cycles);
    longint last_progress;
    int seen;
    seen = dm_received;
    last_progress = cycle;
    while (dm_received < count) begin
      tick();
      if (dm_received != seen) begin
        seen = dm_received;
        last_progress = cycle;
      end else if (cycle - last_progress > stall_cycles) begin
        fail($sformatf("output stopped at word %0d of %0d", dm_received, count));
        return;
      end
    end
  endtask

  task automatic end_pass(input string what);
    if (eq_accepted != pass_words)
      fail($sformatf("%s: %0d of %0d words accepted", what, eq_accepted, pass_words));
    if (dm_received != pass_words)
      fail($sformatf("%s: %0d of %0d words sent", what, dm_received, pass_words));
    note($sformatf("%s: %0d words checked, %0d differ", what, dm_received, dm_mismatches));
    if (case_mode == MODE_8K) begin
      sent_8k += case_symbols;
    end else begin
      sent_expected += case_symbols;
      for (int s = 0; s < case_symbols; s++)
        if (symbol_cancelled[s])
          cancelled_expected++;
    end
  endtask

  // 8K symbols may or may not count as sent
  task automatic check_symbols(input string what);
    logic [31:0] data;
    apb_read(SYMBOLS_ADDRESS, data, what);
    if (data[31:16] !== 16'(cancelled_expected))
      fail($sformatf("SYMBOLS counts %0d cancelled, expected %0d (%s)", data[31:16], cancelled_expected, what));
    if (data[15:0] !== 16'(sent_expected) && data[15:0] !== 16'(sent_expected + sent_8k))
      fail($sformatf("SYMBOLS counts %0d sent, expected %0d (%s)", data[15:0], sent_expected, what));
  endtask

  task automatic forget_counts();
    sent_expected = 0;
    cancelled_expected = 0;
    sent_8k = 0;
  endtask

  // Register access helpers
  logic [31:0] control_setting = '0;

  task automatic check_reset_registers(input string what);
    apb_expect(ID_ADDRESS, ID_VALUE, '1, what);
    apb_expect(CONTROL_ADDRESS, 32'h0, '1, what);
    apb_expect(IDLE_LIMIT_ADDRESS, IDLE_LIMIT_RESET, '1, what);
    apb_expect(STATUS_ADDRESS, STATUS_RESET, '1, what);
    apb_expect(ITERATION_ADDRESS, 32'h0, '1, what);
    apb_expect(SYMBOLS_ADDRESS, 32'h0, '1, what);
    apb_expect(BIST_RESULT_ADDRESS, 32'h0, '1, what);
  endtask

  task automatic configure(input int mode, input int constellation, input int guard);
    control_setting = control_value(mode, constellation, guard, 1'b0);
    apb_write(CONTROL_ADDRESS, control_setting, "configuration while stopped");
    apb_expect(CONTROL_ADDRESS, control_setting, '1, "configuration while stopped");
  endtask

  task automatic start_canceller(input string what);
    ready_low_expected = 1'b0;
    apb_write(CONTROL_ADDRESS, control_setting | 32'h1, what);
    apb_expect(CONTROL_ADDRESS, control_setting | 32'h1, '1, what);
    wait_status(STATUS_ENABLE, 1'b1, 2000, what);
    apb_expect(STATUS_ADDRESS, 32'h1, 32'h3, what);
  endtask

  task automatic stop_canceller(input longint timeout_cycles, input string what);
    apb_write(CONTROL_ADDRESS, control_setting, what);
    wait_status(STATUS_STOPPED, 1'b1, timeout_cycles, what);
    apb_expect(STATUS_ADDRESS, 32'h2, 32'h3, what);
    ready_low_expected = 1'b1;
    if (dm_received != eq_accepted)
      fail($sformatf("STATUS.stopped rose with %0d of %0d words sent (%s)", dm_received, eq_accepted, what));
  endtask

  task automatic write_twiddle(input int index, input string what);
    apb_write(TWIDDLE_ADDRESS + 12'(index * 4), twiddle_words[index][31:0], what);
  endtask

  task automatic load_twiddles();
    for (int i = 0; i < 512; i++)
      write_twiddle(i, "table load");
  endtask

  task automatic expect_twiddle_valid(input bit valid, input string what);
    apb_expect(STATUS_ADDRESS, 32'(valid) << STATUS_TWIDDLE_VALID, 32'h1 << STATUS_TWIDDLE_VALID, what);
  endtask

  // Both resets from the start state, which may be random
  task automatic power_on_reset();
    reset_grace = 3;
    reset_checks = 1'b1;
    #2.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS + 40.0);
    rst_n = 1'b1;
    #7.7;
    presetn = 1'b1;
    reset_grace = 0;
    ready_low_expected = 1'b1;
    forget_counts();
    settle_after_reset();
  endtask

  // Checks that a pass of the case gives every word, with the canceller
  // started before the first symbol and stopped after the last.
  task automatic run_case(input string what);
    configure(case_mode, case_constellation, case_guard);
    start_canceller(what);
    begin_pass();
    drive_symbols(0, case_symbols - 1);
    stop_canceller(200_000, what);
    wait_output(pass_words, 100_000);
    end_pass(what);
  endtask

  task automatic check_iteration_limit(input string what);
    logic [31:0] iteration;
    int limit;
    limit = case_mode == MODE_4K ? ITERATION_LIMIT_4K : ITERATION_LIMIT_2K;
    apb_read(ITERATION_ADDRESS, iteration, what);
    note($sformatf("ITERATION %0d cycles after %s", iteration[15:0], what));
    if (case_mode == MODE_2K)
      $display("FIGURE iter_cycles_2k %0d", iteration[15:0]);
    if (iteration[31:16] !== 16'h0 || iteration[15:0] == 16'h0 || iteration[15:0] > 16'(limit))
      fail($sformatf("ITERATION is %0d after %s, expected 1 to %0d", iteration, what, limit));
  endtask

  // Workload: 4K symbols paced as the equalizer sends them
  longint figure_cycles = 0;

  task automatic check_iterations();
    logic [31:0] iteration;
    logic [31:0] status;
    longint measured;
    for (int n = 0; n < case_symbols; n++)
      if (symbol_cancelled[n]) begin
        while (last_eq_cycle[n + 1] < 0)
          tick();
        while (cycle < last_eq_cycle[n + 1] + 2000)
          tick();
        read_status(status);
        if (first_dm_cycle[n] < 0 && (status[STATUS_ITERATING] !== 1'b1 || status[1:0] !== 2'b01))
          fail($sformatf("STATUS is %h during the iteration on symbol %0d", status, n));
        while (first_dm_cycle[n] < 0) begin
          tick();
          if (cycle > last_eq_cycle[n + 1] + 2 * SYMBOL_CYCLES_4K) begin
            fail($sformatf("symbol %0d was not sent within two symbol periods", n));
            return;
          end
        end
        wait_cycles(64);
        apb_read(ITERATION_ADDRESS, iteration, "after an iteration");
        measured = first_dm_cycle[n] - last_eq_cycle[n + 1];
        note($sformatf("symbol %0d: %0d cycles from the last carrier of symbol %0d to the first word out, ITERATION %0d",
                       n, measured, n + 1, iteration));
        if (longint'(iteration) > measured || measured > longint'(iteration) + FIGURE_ALLOWANCE)
          fail($sformatf("ITERATION %0d disagrees with the %0d cycles seen at the ports for symbol %0d", iteration, measured, n));
        if (measured > figure_cycles)
          figure_cycles = measured;
        read_status(status);
        if (status[STATUS_ITERATING] !== 1'b0)
          fail($sformatf("STATUS %h shows an iteration after symbol %0d has been sent", status, n));
      end
  endtask

  task automatic test_workload();
    load_case("workload_4k");
    watchdog_cycles = longint'(case_symbols + 4) * SYMBOL_CYCLES_4K;
    power_on_reset();
    check_reset_registers("after power-on reset");
    load_twiddles();
    expect_twiddle_valid(1'b1, "after the table load");
    configure(case_mode, case_constellation, case_guard);
    start_canceller("workload start");
    begin_pass();
    pace_cycles = SYMBOL_CYCLES_4K;
    fork
      drive_symbols(0, case_symbols - 1);
      check_iterations();
    join
    for (int s = 0; s < case_symbols; s++)
      if (last_eq_cycle[s] - first_eq_cycle[s] != case_carriers - 1)
        fail($sformatf("symbol %0d took %0d cycles to arrive, with nothing to hold it", s,
                       last_eq_cycle[s] - first_eq_cycle[s] + 1));
    note($sformatf("first symbol left %0d cycles after its last carrier", first_dm_cycle[0] - last_eq_cycle[0]));
    if (first_dm_cycle[0] <= last_eq_cycle[0] || first_dm_cycle[0] > last_eq_cycle[0] + FIRST_ALLOWANCE)
      fail($sformatf("the first symbol left %0d cycles after its last carrier, expected 1 to %0d",
                     first_dm_cycle[0] - last_eq_cycle[0], FIRST_ALLOWANCE));
    stop_canceller(2 * SYMBOL_CYCLES_4K, "workload stop");
    wait_output(pass_words, 100_000);
    end_pass("workload_4k paced");
    check_symbols("after the workload");
    $display("FIGURE iter_cycles_4k %0d", figure_cycles);
    if (figure_cycles == 0)
      fail("no cancelled symbol was measured");
    if (figure_cycles > ITERATION_LIMIT_4K)
      fail($sformatf("iteration figure %0d is above %0d cycles", figure_cycles, ITERATION_LIMIT_4K));
  endtask

  // 2K QPSK, 4K 16-QAM with pilots and 2K 64-QAM on the slicer thresholds, back to back
  task automatic test_modes();
    watchdog_cycles = 2_500_000;
    power_on_reset();
    check_reset_registers("after power-on reset");
    load_twiddles();
    expect_twiddle_valid(1'b1, "after the table load");
    load_case("qpsk_2k");
    run_case("qpsk_2k back to back");
    check_iteration_limit("qpsk_2k");
    check_symbols("after qpsk_2k");
    load_case("qam16_4k");
    run_case("qam16_4k back to back");
    check_iteration_limit("qam16_4k");
    check_symbols("after qam16_4k");
    load_case("slicer_2k");
    run_case("slicer_2k back to back");
    check_symbols("after slicer_2k");
  endtask

  // 8K pass-through, started without twiddle tables
  task automatic test_pass8k();
    logic [31:0] data;
    watchdog_cycles = 1_500_000;
    power_on_reset();
    check_reset_registers("after power-on reset");
    load_case("pass_8k");
    run_case("pass_8k");
    if (last_eq_cycle[case_symbols - 1] - first_eq_cycle[0] != pass_words - 1)
      fail($sformatf("8K input took %0d cycles for %0d words", last_eq_cycle[case_symbols - 1] - first_eq_cycle[0] + 1, pass_words));
    if (last_dm_cycle[case_symbols - 1] - first_dm_cycle[0] != pass_words - 1)
      fail($sformatf("8K output took %0d cycles for %0d words", last_dm_cycle[case_symbols - 1] - first_dm_cycle[0] + 1, pass_words));
    note($sformatf("8K latency %0d cycles", first_dm_cycle[0] - first_eq_cycle[0]));
    apb_expect(ITERATION_ADDRESS, 32'h0, '1, "8K runs no iteration");
    check_symbols("after pass_8k");
    expect_twiddle_valid(1'b0, "8K needs no table");
  endtask

  // Demapper back-pressure and a bursty equalizer
  task automatic long_hold(input int after_words, input int hold_cycles);
    wait_words_accepted(after_words, 400_000);
    dm_hold = 1'b1;
    wait_cycles(hold_cycles);
    if (eq_accepted < pass_words) begin
      if (cycle - last_eq_transfer < 10_000)
        fail($sformatf("eq_ready stayed high %0d cycles into a %0d-cycle demapper hold", hold_cycles - (cycle - last_eq_transfer), hold_cycles));
      if (eq_accepted - dm_received > 3 * case_carriers + 64)
        fail($sformatf("%0d words held inside during a demapper hold", eq_accepted - dm_received));
    end
    note($sformatf("demapper hold of %0d cycles: %0d words inside, eq_ready low for the last %0d cycles",
                   hold_cycles, eq_accepted - dm_received, cycle - last_eq_transfer));
    dm_hold = 1'b0;
  endtask

  task automatic test_stalls();
    string name;
    watchdog_cycles = 3_000_000;
    if (!$value$plusargs("case=%s", name))
      name = "qpsk_2k";
    power_on_reset();
    load_twiddles();
    load_case(name);
    configure(case_mode, case_constellation, case_guard);
    start_canceller("stalls start");
    begin_pass();
    bubble_percent = 20;
    bubble_max = 24;
    dm_ready_percent = 55;
    fork
      drive_symbols(0, case_symbols - 1);
      long_hold(case_carriers + case_carriers / 4, 60_000);
    join
    stop_canceller(400_000, "stalls stop");
    wait_output(pass_words, 100_000);
    end_pass({name, " with stalls"});
    check_symbols("after stalls");
    check_iteration_limit(name);
  endtask

  // Start, stop, mode changes and the idle limit
  task automatic check_register_errors();
    apb_result_t result;
    logic [31:0] data;
    apb_read_refused(12'h01C, "unlisted offset");
    apb_read_refused(12'h400, "unlisted offset");
    apb_read_refused(12'h7FC, "unlisted offset");
    apb_write_refused(12'h020, 32'hFFFF_FFFF, "unlisted offset");
    apb_read_refused(TWIDDLE_ADDRESS, "TWIDDLE is write-only");
    apb_read_refused(12'hFFC, "TWIDDLE is write-only");
    apb_write_refused(ID_ADDRESS, 32'h0, "ID is read-only");
    apb_write_refused(STATUS_ADDRESS, 32'hFFFF_FFFF, "STATUS is read-only");
    apb_write_refused(ITERATION_ADDRESS, 32'hFFFF, "ITERATION is read-only");
    apb_write_refused(SYMBOLS_ADDRESS, 32'hFFFF_FFFF, "SYMBOLS is read-only");
    apb_write_refused(BIST_RESULT_ADDRESS, 32'hFFF, "BIST_RESULT is read-only");
    apb_expect(ID_ADDRESS, ID_VALUE, '1, "after refused writes");
    apb_expect(STATUS_ADDRESS, status_value(1'b0, 1'b1, 1'b1), '1, "after refused writes");
    apb_expect(ITERATION_ADDRESS, 32'h0, '1, "after refused writes");
    apb_expect(SYMBOLS_ADDRESS, 32'h0, '1, "after refused writes");

    // Strobes
    for (int strobe = 0; strobe < 15; strobe++) begin
      apb_transfer(1'b1, CONTROL_ADDRESS, control_value(MODE_4K, 1, 2, 1'b0), 4'(strobe), result);
      check_response(result, 1'b1, CONTROL_ADDRESS, 1'b1, $sformatf("apb_pstrb %b", 4'(strobe)));
    end
    apb_transfer(1'b1, IDLE_LIMIT_ADDRESS, 32'h1234, 4'b0111, result);
    check_response(result, 1'b1, IDLE_LIMIT_ADDRESS, 1'b1, "apb_pstrb 0111");
    apb_expect(CONTROL_ADDRESS, 32'h0, '1, "after writes with partial strobes");
    apb_expect(IDLE_LIMIT_ADDRESS, IDLE_LIMIT_RESET, '1, "after writes with partial strobes");

    // Reserved codes and unlisted bits
    apb_write_refused(CONTROL_ADDRESS, control_value(3, 0, 0, 1'b0), "mode 3");
    apb_write_refused(CONTROL_ADDRESS, control_value(MODE_2K, 3, 0, 1'b0), "constellation 3");
    apb_expect(CONTROL_ADDRESS, 32'h0, '1, "after reserved codes");
    apb_write(CONTROL_ADDRESS, 32'hFFFF_FF80 | control_value(MODE_8K, 2, 3, 1'b0), "unlisted bits");
    apb_expect(CONTROL_ADDRESS, control_value(MODE_8K, 2, 3, 1'b0), '1, "unlisted bits read 0");
    apb_write(IDLE_LIMIT_ADDRESS, 32'hFFFF_FFFF, "unlisted bits");
    apb_expect(IDLE_LIMIT_ADDRESS, 32'h000F_FFFF, '1, "unlisted bits read 0");
    apb_expect(CONTROL_ADDRESS | 12'h3, control_value(MODE_8K, 2, 3, 1'b0), '1, "address bits 1:0 ignored");
    apb_write(IDLE_LIMIT_ADDRESS | 12'h2, IDLE_LIMIT_RESET, "address bits 1:0 ignored");
    apb_expect(IDLE_LIMIT_ADDRESS, IDLE_LIMIT_RESET, '1, "address bits 1:0 ignored");
    apb_write(CONTROL_ADDRESS, 32'h0, "back to reset value");
  endtask

  // Writes that a running canceller must refuse, with no effect on the stream
  task automatic check_running_refusals();
    int mode;
    int constellation;
    int guard;
    apb_result_t result;
    mode = int'(control_setting[2:1]);
    constellation = int'(control_setting[4:3]);
    guard = int'(control_setting[6:5]);
    apb_write_refused(CONTROL_ADDRESS, control_value((mode + 1) % 3, constellation, guard, 1'b1), "mode change while running");
    apb_write_refused(CONTROL_ADDRESS, control_value(mode, (constellation + 1) % 3, guard, 1'b1), "constellation change while running");
    apb_write_refused(CONTROL_ADDRESS, control_value(mode, constellation, (guard + 1) % 4, 1'b1), "guard change while running");
    apb_write_refused(CONTROL_ADDRESS, control_value((mode + 1) % 3, constellation, guard, 1'b0), "stop with a mode change");
    apb_write_refused(TWIDDLE_ADDRESS + 12'h40, 32'h0, "table write while running");

    // Either answer is taken to a write of the running value
    apb_transfer(1'b1, CONTROL_ADDRESS, control_setting | 32'h1, 4'hF, result);
    if (result.timed_out || result.aborted)
      fail("CONTROL write of the running value did not complete");
    else
      note($sformatf("CONTROL write of the running value answered PSLVERR %0d", result.error));
    apb_expect(CONTROL_ADDRESS, control_setting | 32'h1, '1, "after refused writes while running");
    apb_expect(STATUS_ADDRESS, status_value(1'b1, 1'b0, 1'b1), 32'h3F, "after refused writes while running");
  endtask

  task automatic check_idle_release(input int symbol, input int limit);
    longint delay;
    while (first_dm_cycle[symbol] < 0)
      tick();
    delay = first_dm_cycle[symbol] - last_eq_cycle[symbol];
    note($sformatf("symbol %0d left %0d cycles after its last carrier, IDLE_LIMIT %0d", symbol, delay, limit));
    if (delay < limit || delay > limit + IDLE_ALLOWANCE)
      fail($sformatf("symbol %0d left %0d cycles after its last carrier, IDLE_LIMIT is %0d", symbol, delay, limit));
  endtask

  task automatic test_control();
    int gap;
    int idle_first;
    int idle_second;
    watchdog_cycles = 3_000_000;
    power_on_reset();
    check_reset_registers("after power-on reset");
    load_twiddles();
    load_case("gap_2k");
    if (case_gap < 1 || case_gap + 1 >= case_symbols) begin
      fail("gap_2k has no gap between two runs of symbols");
      return;
    end
    gap = case_gap;
    check_register_errors();

    // Mode change while stopped
    configure(MODE_4K, 1, 1);
    configure(MODE_8K, 2, 3);

    // Pass with a pause inside a symbol and a gap beyond IDLE_LIMIT. The first
    // limit is above the 2K self-stall of about 15,000 cycles. The second is
    // written during the gap and must take effect at once.
    idle_first = 30_000;
    idle_second = 40_000;
    apb_write(IDLE_LIMIT_ADDRESS, idle_first, "idle limit");
    configure(case_mode, case_constellation, case_guard);
    start_canceller("first pass");
    begin_pass();
    pause_symbol = gap >= 3 ? 2 : (gap + 3 < case_symbols ? gap + 3 : -1);
    pause_word = case_carriers / 2;
    pause_cycles = idle_second + 3000;
    gap_symbol = gap + 1;
    gap_cycles = idle_second + 6000;
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(case_carriers + 100, 200_000);
        check_running_refusals();
        wait_words_accepted((gap + 1) * case_carriers, 600_000);
        wait_cycles(4000);
        apb_write(IDLE_LIMIT_ADDRESS, idle_second, "idle limit while running");
        check_idle_release(gap, idle_second);
      end
    join
    stop_canceller(200_000, "first pass");
    wait_output(pass_words, 100_000);
    end_pass("gap_2k with a gap beyond IDLE_LIMIT");
    check_symbols("after the gap");
    reset_driver_settings();

    // Stop at the symbol boundary after the gap symbol, then start again
    start_canceller("second pass");
    begin_pass();
    hold_symbol = gap + 1;
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted((gap + 1) * case_carriers, 600_000);
        stop_canceller(200_000, "stop at a symbol boundary");
        configure(MODE_4K, 0, 0);
        configure(case_mode, case_constellation, case_guard);
        start_canceller("start after a stop");
        hold_release = 1'b1;
      end
    join
    stop_canceller(200_000, "second pass");
    wait_output(pass_words, 100_000);
    end_pass("gap_2k with a stop at a symbol boundary");
    reset_driver_settings();

    // Stop in the middle of the gap symbol. The equalizer offers the next
    // symbol at once, and none of it may be taken until the next start.
    start_canceller("third pass");
    begin_pass();
    close_after_words = (gap + 1) * case_carriers;
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(gap * case_carriers + case_carriers / 2, 600_000);
        apb_write(CONTROL_ADDRESS, control_setting, "stop in the middle of a symbol");
        if (eq_accepted >= (gap + 1) * case_carriers)
          fail("the stop landed after the end of its symbol, so the test proves nothing");
        apb_write_refused(CONTROL_ADDRESS, control_setting | 32'h1, "enable again before stopped");
        wait_status(STATUS_STOPPED, 1'b1, 200_000, "stop in the middle of a symbol");
        if (eq_accepted != (gap + 1) * case_carriers)
          fail($sformatf("the stop left %0d words accepted, expected %0d", eq_accepted, (gap + 1) * case_carriers));
        if (dm_received != eq_accepted)
          fail("STATUS.stopped rose before the last word had left");
        apb_expect(CONTROL_ADDRESS, control_setting, '1, "after a stop in the middle of a symbol");
        wait_cycles(500);
        input_open = 1'b1;
        start_canceller("start after a stop in a symbol");
      end
    join
    stop_canceller(200_000, "third pass");
    wait_output(pass_words, 100_000);
    end_pass("gap_2k with a stop inside a symbol");
    check_symbols("after the stops");
  endtask

  // Long count. Every symbol is followed by a pause beyond IDLE_LIMIT, so none
  // is cancelled and each one is sent as it came. SYMBOLS passes 4,096 sent.
  localparam int COUNT_SYMBOLS    = 4097;
  localparam int COUNT_IDLE_LIMIT = 6;

  bit repeat_checks = 1'b0;
  int repeat_order [MAX_SYMBOLS];
  int repeat_length = 0;
  int repeat_received = 0;

  // Word w of the repeated stream is carrier w mod K of the next symbol in repeat_order
  function automatic int repeat_index(input int word);
    return repeat_order[(word / case_carriers) % repeat_length] * case_carriers + word % case_carriers;
  endfunction

  always @(posedge clk)
    if (repeat_checks && rst_n === 1'b1 && dm_valid === 1'b1 && dm_ready) begin
      if (dm_data !== dm_words[repeat_index(repeat_received)][41:0]) begin
        dm_mismatches++;
        if (dm_mismatches <= 8)
          fail($sformatf("repeated symbol %0d carrier %0d: got %h (%s), expected %h (%s)",
                         repeat_received / case_carriers, repeat_received % case_carriers,
                         dm_data, carrier_fields(dm_data),
                         dm_words[repeat_index(repeat_received)][41:0],
                         carrier_fields(dm_words[repeat_index(repeat_received)][41:0])));
        else
          errors++;
      end
      repeat_received++;
    end

  // This driver changes its inputs at the falling edge of clk rather than a
  // fifth of a period after the rising one. That saves the simulator a time
  // step in every cycle of this long run, and no flop samples the equalizer
  // port at the falling edge.
  task automatic drive_repeated(input int first, input int last);
    longint target;
    int idle;
    for (int s = first; s <= last; s++) begin
      for (int w = 0; w < case_carriers; w++) begin
        target = eq_transfers + 1;
        eq_valid = 1'b1;
        eq_data = eq_words[repeat_index(s * case_carriers + w)][61:0];
        do
          @(negedge clk);
        while (eq_transfers < target);
      end

      // The idle count runs only while eq_ready is high, and so does this one
      eq_valid = 1'b0;
      idle = 0;
      while (idle < COUNT_IDLE_LIMIT + 4) begin
        if (eq_ready === 1'b1)
          idle++;
        eq_data = {random_word(), random_word()};
        @(negedge clk);
      end
    end
    tick();
  endtask

  task automatic wait_repeated(input int words, input longint timeout_cycles);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (repeat_received < words && cycle < deadline)
      tick();
  endtask

  task automatic test_symbols();
    int words;
    watchdog_cycles = longint'(COUNT_SYMBOLS) * longint'(carriers_of_mode(MODE_2K) + 64) + 200_000;
    power_on_reset();
    load_twiddles();
    load_case("gap_2k");
    apb_write(IDLE_LIMIT_ADDRESS, COUNT_IDLE_LIMIT, "short idle limit");
    configure(case_mode, case_constellation, case_guard);
    start_canceller("long count");

    // Symbols of the case that it sends as they came
    begin_pass();
    stream_checks = 1'b0;
    repeat_length = 0;
    for (int s = 0; s < case_symbols; s++)
      if (!symbol_cancelled[s])
        repeat_order[repeat_length++] = s;
    repeat_received = 0;
    repeat_checks = 1'b1;

    // One short of 4,096, then past it
    drive_repeated(0, COUNT_SYMBOLS - 3);
    words = (COUNT_SYMBOLS - 2) * case_carriers;
    wait_repeated(words, 4 * case_carriers);
    if (repeat_received != words)
      fail($sformatf("%0d of %0d words sent after %0d symbols", repeat_received, words, COUNT_SYMBOLS - 2));
    sent_expected = COUNT_SYMBOLS - 2;
    check_symbols("one symbol short of 4,096");
    drive_repeated(COUNT_SYMBOLS - 2, COUNT_SYMBOLS - 1);
    stop_canceller(100_000, "long count");
    words = COUNT_SYMBOLS * case_carriers;
    if (repeat_received != words)
      fail($sformatf("%0d of %0d words sent after %0d symbols", repeat_received, words, COUNT_SYMBOLS));
    repeat_checks = 1'b0;
    note($sformatf("%0d symbols sent as they came, %0d words differ", COUNT_SYMBOLS, dm_mismatches));
    sent_expected = COUNT_SYMBOLS;
    check_symbols($sformatf("after %0d symbols", COUNT_SYMBOLS));
  endtask

  // Resets
  real sweep_step_ns = 2.7;

  function automatic string reset_name(input bit use_presetn);
    string name;
    if (use_presetn)
      name = "presetn";
    else
      name = "rst_n";
    return name;
  endfunction

  // Reset in every cycle of a register write, through both clock domains
  task automatic sweep_reset_in_write(input bit use_presetn, input real span_ns);
    apb_result_t result;
    logic [31:0] value_before;
    logic [31:0] after;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] status_before;
    real fall_ns;
    real rise_ns;
    logic ready_at_fall;
    int points;
    int completed;
    points = 0;
    completed = 0;
    apb_read(STATUS_ADDRESS, status_before, "before the sweep");
    for (real offset = 0.0; offset < span_ns; offset += sweep_step_ns) begin
      value_before = use_presetn ? 32'h0_A5A5 : IDLE_LIMIT_RESET;
      written = 32'h5_5A5A;
      if (use_presetn)
        apb_write(IDLE_LIMIT_ADDRESS, value_before, "sweep set-up");
      fork
        apb_transfer(1'b1, IDLE_LIMIT_ADDRESS, written, 4'hF, result);
        begin
          @(apb_setup_phase);
          #(offset);
          ready_at_fall = apb_pready;
          fall_ns = $realtime;
          if (use_presetn)
            pulse_presetn(RESET_MIN_NS);
          else
            pulse_rst_n(RESET_MIN_NS);
          rise_ns = $realtime;
        end
      join
      points++;
      settle_after_reset();
      apb_read(IDLE_LIMIT_ADDRESS, after, "after a reset in a write");
      if (use_presetn) begin
        if (!result.aborted) begin
          completed++;
          if (result.error || after !== written)
            fail($sformatf("write ended before presetn, PSLVERR %0d, IDLE_LIMIT %h", result.error, after));
        end else if (after !== value_before && after !== written) begin
          fail($sformatf("presetn %0.1f ns into a write left IDLE_LIMIT %h, neither %h nor %h", offset, after, value_before, written));
        end
        apb_expect(CONTROL_ADDRESS, control_setting, '1, $sformatf("presetn %0.1f ns into a write", offset));
        apb_expect(STATUS_ADDRESS, status_before, STATUS_STATE_MASK, $sformatf("presetn %0.1f ns into a write", offset));
      end else begin
        if (result.timed_out || result.aborted)
          fail($sformatf("write with rst_n %0.1f ns in did not complete", offset));
        else if (result.end_ns < fall_ns) begin
          completed++;
          if (result.error)
            fail($sformatf("write that ended before rst_n fell answered PSLVERR (%0.1f ns)", offset));
        end else if (result.end_ns > rise_ns) begin
          fail($sformatf("write with rst_n %0.1f ns in was still open when rst_n rose", offset));
        end else if (!result.error && ready_at_fall !== 1'b1 && result.end_ns - fall_ns > LATE_RESET_NS) begin
          fail($sformatf("write with rst_n %0.1f ns in completed without PSLVERR", offset));
        end
        if (after !== IDLE_LIMIT_RESET)
          fail($sformatf("IDLE_LIMIT is %h after rst_n %0.1f ns into a write", after, offset));
        apb_expect(CONTROL_ADDRESS, 32'h0, '1, $sformatf("rst_n %0.1f ns into a write", offset));
        apb_expect(STATUS_ADDRESS, STATUS_RESET, '1, $sformatf("rst_n %0.1f ns into a write", offset));
      end

      // The handshake must work again at once
      apb_write(IDLE_LIMIT_ADDRESS, 32'h0_1357, "after the sweep point");
      apb_expect(IDLE_LIMIT_ADDRESS, 32'h0_1357, '1, "after the sweep point");
      if (!use_presetn)
        apb_write(IDLE_LIMIT_ADDRESS, IDLE_LIMIT_RESET, "after the sweep point");
    end
    note($sformatf("%s in a write: %0d points over %0.0f ns, %0d writes finished before the reset",
                   reset_name(use_presetn), points, span_ns, completed));
  endtask

  task automatic sweep_reset_in_read(input bit use_presetn, input real span_ns);
    apb_result_t result;
    logic [31:0] status_before;
    real fall_ns;
    real rise_ns;
    int points;
    points = 0;
    apb_read(STATUS_ADDRESS, status_before, "before the sweep");
    for (real offset = 0.0; offset < span_ns; offset += 3.0 * sweep_step_ns) begin
      fork
        apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, 4'h0, result);
        begin
          @(apb_setup_phase);
          #(offset);
          fall_ns = $realtime;
          if (use_presetn)
            pulse_presetn(RESET_MIN_NS);
          else
            pulse_rst_n(RESET_MIN_NS);
          rise_ns = $realtime;
        end
      join
      points++;
      if (!use_presetn) begin
        if (result.timed_out || result.aborted)
          fail($sformatf("read with rst_n %0.1f ns in did not complete", offset));
        else if (result.end_ns > rise_ns)
          fail($sformatf("read with rst_n %0.1f ns in was still open when rst_n rose", offset));
        else if (result.error && result.data !== 32'h0)
          fail($sformatf("failed read returned %h", result.data));
      end
      settle_after_reset();
      apb_expect(STATUS_ADDRESS, use_presetn ? status_before : STATUS_RESET, STATUS_STATE_MASK,
                 "after a reset in a read");
    end
    note($sformatf("%s in a read: %0d points", reset_name(use_presetn), points));
  endtask

  // First access after rst_n rises, at every delay up to the answering time
  task automatic sweep_first_access();
    apb_result_t result;
    real rise_ns;
    int refused;
    int points;
    refused = 0;
    points = 0;
    for (real delay = 0.0; delay < register_ready_ns() + 2.0 * pclk_period_ns; delay += 3.1) begin
      pulse_rst_n(RESET_MIN_NS);
      rise_ns = $realtime;
      #(delay);
      apb_transfer(1'b0, IDLE_LIMIT_ADDRESS, 32'h0, 4'h0, result);
      points++;
      if (result.timed_out || result.aborted) begin
        fail($sformatf("first access %0.1f ns after rst_n rose did not complete", result.start_ns - rise_ns));
      end else if (result.error) begin
        refused++;
        if (result.data !== 32'h0)
          fail($sformatf("refused first access returned %h", result.data));
        if (result.start_ns - rise_ns >= register_ready_ns())
          fail($sformatf("access %0.1f ns after rst_n rose was refused, registers answer within %0.1f ns",
                         result.start_ns - rise_ns, register_ready_ns()));
      end else if (result.data !== IDLE_LIMIT_RESET) begin
        fail($sformatf("first access after rst_n read IDLE_LIMIT %h", result.data));
      end
      #(pclk_period_ns * 3.0);
    end
    note($sformatf("first access after rst_n: %0d points, %0d refused", points, refused));
  endtask

  // Accesses while rst_n is low answer in the access cycle
  task automatic check_access_in_reset();
    apb_result_t result;
    rst_n = 1'b0;
    #(2.0 * pclk_period_ns);
    apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, 4'h0, result);
    check_response(result, 1'b0, STATUS_ADDRESS, 1'b1, "while rst_n is low");
    if (result.waits != 0)
      fail($sformatf("read of STATUS while rst_n is low took %0d wait states", result.waits));
    apb_transfer(1'b1, CONTROL_ADDRESS, 32'h1, 4'hF, result);
    check_response(result, 1'b1, CONTROL_ADDRESS, 1'b1, "while rst_n is low");
    if (result.waits != 0)
      fail($sformatf("write of CONTROL while rst_n is low took %0d wait states", result.waits));
    apb_transfer(1'b1, TWIDDLE_ADDRESS, 32'h7FFF_0032, 4'hF, result);
    check_response(result, 1'b1, TWIDDLE_ADDRESS, 1'b1, "while rst_n is low");
    if (result.waits != 0)
      fail($sformatf("table write while rst_n is low took %0d wait states", result.waits));
    apb_expect(ID_ADDRESS, ID_VALUE, '1, "ID while rst_n is low");
    rst_n = 1'b1;
    settle_after_reset();
    check_reset_registers("after accesses in reset");
  endtask

  // An access held in the access phase while presetn is low is never answered
  task automatic check_presetn_holds_bus();
    presetn = 1'b0;
    ptick();
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDRESS;
    apb_pstrb = 4'h0;
    ptick();
    apb_penable = 1'b1;
    repeat (8)
      ptick();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    ptick();
    #3.3;
    presetn = 1'b1;
  endtask

  // A reset in the middle of a symbol, with a word waiting at the demapper
  task automatic reset_in_traffic(input bit with_presetn, input int at_words, input string what);
    wait_words_accepted(at_words, 400_000);
    dm_hold = 1'b1;
    wait_cycles(40);
    #(1.7);
    input_open = 1'b0;
    output_quiet = 1'b1;
    if (with_presetn)
      pulse_both(RESET_MIN_NS);
    else
      pulse_rst_n(RESET_MIN_NS);
    dm_hold = 1'b0;
    forget_counts();
    settle_after_reset();
    check_reset_registers(what);
    wait_cycles(2000);
    driver_abort = 1'b1;
    while (driver_busy)
      tick();
    stream_checks = 1'b0;
    ready_low_expected = 1'b1;
    reset_driver_settings();
  endtask

  // Back-to-back accesses. apb_drive opens the setup phase of an access, and
  // apb_await returns after the edge at which apb_pready is seen.
  task automatic apb_drive(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = 3'(random_word());
  endtask

  task automatic apb_await(output apb_result_t result);
    result.waits = 0;
    result.aborted = 1'b0;
    result.timed_out = 1'b0;
    result.start_ns = $realtime;
    forever begin
      ptick();
      if (apb_edge_ready === 1'b1)
        break;
      result.waits++;
      if (result.waits > APB_TIMEOUT) begin
        result.timed_out = 1'b1;
        break;
      end
    end
    result.end_ns = apb_edge_ns;
    result.data = apb_edge_data;
    result.error = apb_edge_error === 1'b1;
  endtask

  task automatic apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_pstrb = 4'(random_word());
    apb_busy = 1'b0;
  endtask

  // First access of a pair, left open at its apb_pready
  task automatic apb_first_write(input logic [31:0] data, input string what);
    apb_result_t result;
    while (apb_busy)
      ptick();
    apb_busy = 1'b1;
    ptick();
    apb_drive(1'b1, IDLE_LIMIT_ADDRESS, data);
    ptick();
    apb_penable = 1'b1;
    apb_await(result);
    check_response(result, 1'b1, IDLE_LIMIT_ADDRESS, 1'b0, what);
  endtask

  // A second access that starts in the cycle after apb_pready waits in the
  // pclk half, because the acknowledge of the first is still on its way
  // back. The master drops apb_psel after 1 to 5 cycles and keeps the
  // address, data and strobes until apb_pready, and the access must still
  // be completed.
  task automatic check_abandoned_access();
    apb_result_t result;
    logic [31:0] value;
    bit early;
    string what;
    int points;
    int shortest;
    points = 0;
    shortest = APB_TIMEOUT;
    for (int held = 1; held <= 5; held++)
      for (int write = 0; write < 2; write++) begin
        value = 32'h0_5000 + 32'(held * 2 + write);
        what = $sformatf("apb_psel dropped at cycle %0d", held);
        apb_first_write(write ? ~value & 32'h000F_FFFF : value, "first of two back to back");
        apb_drive(1'(write), IDLE_LIMIT_ADDRESS, value);
        early = 1'b0;
        repeat (held) begin
          ptick();
          apb_penable = 1'b1;
          if (apb_edge_ready !== 1'b0)
            early = 1'b1;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (early) begin
          fail($sformatf("apb_pready came before apb_psel fell (%s), so the point proves nothing", what));
          apb_release();
          continue;
        end
        apb_await(result);
        if (held + result.waits + 1 < shortest)
          shortest = held + result.waits + 1;
        ptick();
        if (apb_edge_ready !== 1'b0)
          fail($sformatf("apb_pready is %b in the cycle after it rose (%s)", apb_edge_ready, what));
        apb_release();
        check_response(result, 1'(write), IDLE_LIMIT_ADDRESS, 1'b0, what);
        if (!write && !result.timed_out && result.data !== value)
          fail($sformatf("read of IDLE_LIMIT with %s returned %h, expected %h", what, result.data, value));
        apb_expect(IDLE_LIMIT_ADDRESS, value, '1, {"after an access with ", what});
        points++;
      end
    note($sformatf("apb_psel dropped in a waiting access: %0d points, apb_pready at cycle %0d or later", points, shortest));
  endtask

  // rst_n falls from the setup phase of a read that waits behind a write, up
  // to the cycle in which the read is sent. The clk half is in reset before
  // the request can reach it, so every point must end with PSLVERR.
  task automatic check_reset_in_waiting_access();
    apb_result_t result;
    int points;
    points = 0;
    for (real offset = 0.0; offset < 2.5 * pclk_period_ns; offset += sweep_step_ns) begin
      apb_first_write(32'h0_2468, "write before a waiting read");
      apb_drive(1'b0, IDLE_LIMIT_ADDRESS, 32'h0);
      fork
        begin
          ptick();
          apb_penable = 1'b1;
          apb_await(result);
          apb_release();
        end
        begin
          #(offset);
          pulse_rst_n(RESET_MIN_NS);
        end
      join
      points++;
      check_response(result, 1'b0, IDLE_LIMIT_ADDRESS, 1'b1, $sformatf("rst_n %0.1f ns after its setup phase", offset));
      settle_after_reset();
      apb_expect(IDLE_LIMIT_ADDRESS, IDLE_LIMIT_RESET, '1, "after rst_n in a waiting read");
    end
    note($sformatf("rst_n in a waiting read: %0d points", points));
  endtask

  task automatic test_resets();
    real span;
    apb_result_t result;
    watchdog_cycles = 3_000_000;
    void'($value$plusargs("sweep_step_ns=%f", sweep_step_ns));

    // Both resets at the minimum length from the start state, and an access at once
    reset_grace = 3;
    reset_checks = 1'b1;
    #2.3;
    pulse_both(RESET_MIN_NS);
    reset_grace = 0;
    ready_low_expected = 1'b1;
    apb_transfer(1'b0, CONTROL_ADDRESS, 32'h0, 4'h0, result);
    if (result.timed_out || result.aborted || result.data !== 32'h0)
      fail("first access after both resets did not answer PSLVERR or the reset value");
    settle_after_reset();
    check_reset_registers("after both resets at minimum length");

    // presetn alone at the minimum length, and an access at once
    load_twiddles();
    configure(MODE_4K, 1, 2);
    pulse_presetn(RESET_MIN_NS);
    apb_expect(ID_ADDRESS, ID_VALUE, '1, "first access after presetn");
    apb_expect(CONTROL_ADDRESS, control_setting, '1, "first access after presetn");
    apb_expect(STATUS_ADDRESS, status_value(1'b0, 1'b1, 1'b1), STATUS_STATE_MASK, "presetn leaves the clk domain");
    check_presetn_holds_bus();
    apb_expect(CONTROL_ADDRESS, control_setting, '1, "after presetn with an access held");

    // presetn in every cycle of a write and of a read
    apb_transfer(1'b1, IDLE_LIMIT_ADDRESS, 32'h0_0F0F, 4'hF, result);
    check_response(result, 1'b1, IDLE_LIMIT_ADDRESS, 1'b0, "timing a write");
    span = result.end_ns - result.start_ns + 2.0 * pclk_period_ns;
    note($sformatf("a register write takes %0.1f ns, %0d wait states", result.end_ns - result.start_ns, result.waits));
    sweep_reset_in_write(1'b1, span);
    sweep_reset_in_read(1'b1, span);
    expect_twiddle_valid(1'b1, "presetn sweeps leave the tables valid");

    // rst_n alone
    check_access_in_reset();
    sweep_first_access();
    configure(MODE_2K, 0, 0);
    control_setting = 32'h0;
    sweep_reset_in_write(1'b0, span);
    sweep_reset_in_read(1'b0, span);

    // Accesses that wait in the pclk half
    check_abandoned_access();
    check_reset_in_waiting_access();

    // Traffic: presetn alone, then rst_n alone, then both, each in a symbol
    load_case("qpsk_2k");
    load_twiddles();
    configure(case_mode, case_constellation, case_guard);
    start_canceller("presetn in traffic");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(case_carriers + case_carriers / 3, 200_000);
        fork
          apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, 4'h0, result);
          begin
            @(apb_setup_phase);
            #(47.0);
            pulse_presetn(RESET_MIN_NS);
          end
        join
        settle_after_reset();
        apb_expect(CONTROL_ADDRESS, control_setting | 32'h1, '1, "presetn in traffic");
        apb_expect(STATUS_ADDRESS, status_value(1'b1, 1'b0, 1'b1), 32'h7, "presetn in traffic");
      end
    join
    stop_canceller(200_000, "presetn in traffic");
    wait_output(pass_words, 100_000);
    end_pass("qpsk_2k with presetn in a symbol");
    check_symbols("after presetn in traffic");

    start_canceller("rst_n in traffic");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      reset_in_traffic(1'b0, 2 * case_carriers + case_carriers / 2, "after rst_n in traffic");
    join

    load_twiddles();
    configure(case_mode, case_constellation, case_guard);
    start_canceller("both resets in traffic");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      reset_in_traffic(1'b1, case_carriers + 700, "after both resets in traffic");
    join

    load_twiddles();
    run_case("qpsk_2k after resets in traffic");
    check_symbols("after resets in traffic");
  endtask

  // Twiddle tables
  task automatic test_twiddle();
    apb_result_t result;
    watchdog_cycles = 2_500_000;
    power_on_reset();
    expect_twiddle_valid(1'b0, "after reset");

    // 8K runs without tables, and refuses a table write while running
    configure(MODE_8K, 0, 0);
    start_canceller("8K start without tables");
    apb_write_refused(TWIDDLE_ADDRESS, twiddle_words[0][31:0], "table write while running");
    stop_canceller(10_000, "8K stop");
    expect_twiddle_valid(1'b0, "after a refused table write");

    // A start is refused while the tables are not valid
    configure(MODE_4K, 1, 0);
    apb_write_refused(CONTROL_ADDRESS, control_setting | 32'h1, "start without tables");
    apb_expect(CONTROL_ADDRESS, control_setting, '1, "after a refused start");
    apb_expect(STATUS_ADDRESS, status_value(1'b0, 1'b1, 1'b0), '1, "after a refused start");

    // Word 0 starts a new sequence
    for (int i = 0; i < 100; i++)
      write_twiddle(i, "part of the table");
    expect_twiddle_valid(1'b0, "after part of the table");
    load_twiddles();
    expect_twiddle_valid(1'b1, "after the whole table in order");

    // Any other write clears the bit
    write_twiddle(7, "one word again");
    expect_twiddle_valid(1'b0, "after a stray write");
    for (int i = 511; i >= 0; i--)
      write_twiddle(i, "table in reverse order");
    expect_twiddle_valid(1'b0, "after the table in reverse order");
    for (int i = 0; i < 512; i++)
      write_twiddle(i == 300 ? 301 : (i == 301 ? 300 : i), "table with two words swapped");
    expect_twiddle_valid(1'b0, "after the table with two words swapped");
    apb_write_refused(CONTROL_ADDRESS, control_setting | 32'h1, "start with the table out of order");
    load_twiddles();
    expect_twiddle_valid(1'b1, "after the table in order");
    write_twiddle(0, "word 0 again");
    expect_twiddle_valid(1'b0, "after word 0 again");
    for (int i = 1; i < 512; i++)
      write_twiddle(i, "rest of the table");
    expect_twiddle_valid(1'b1, "after word 0 and the rest of the table");

    // Refused accesses leave the bit alone
    apb_transfer(1'b1, TWIDDLE_ADDRESS + 12'h00C, 32'h0, 4'b0111, result);
    check_response(result, 1'b1, TWIDDLE_ADDRESS + 12'h00C, 1'b1, "partial strobes");
    apb_read_refused(TWIDDLE_ADDRESS + 12'h00C, "TWIDDLE is write-only");
    expect_twiddle_valid(1'b1, "after refused table accesses");

    // Directed case, with refused table writes while it runs
    load_case("twiddle_4k");
    configure(case_mode, case_constellation, case_guard);
    start_canceller("twiddle_4k");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(100, 100_000);
        apb_write_refused(TWIDDLE_ADDRESS + 12'h3FC, 32'h1234_5678, "table write while running");
        apb_write_refused(TWIDDLE_ADDRESS, 32'h0, "table write while running");
        expect_twiddle_valid(1'b1, "after a refused write while running");
      end
    join
    stop_canceller(200_000, "twiddle_4k");
    wait_output(pass_words, 100_000);
    end_pass("twiddle_4k");
    expect_twiddle_valid(1'b1, "after the run");
    check_symbols("after twiddle_4k");
  endtask

  // Memory test
  bit   bist_watch = 1'b0;
  logic bist_done_expected = 1'b0;
  logic bist_fail_expected = 1'b0;

  always @(posedge clk)
    if (bist_watch && (bist_done !== bist_done_expected || bist_fail !== bist_fail_expected))
      fail($sformatf("bist_done %b, bist_fail %b, expected %b, %b", bist_done, bist_fail, bist_done_expected, bist_fail_expected));

  // Raises bist_start after one edge and checks the answer of a refused start
  task automatic bist_refused(input string what);
    bist_watch = 1'b0;
    tick();
    bist_start = 1'b1;
    tick();
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("refused bist_start (%s): bist_done %b, bist_fail %b in the next cycle", what, bist_done, bist_fail));
    bist_done_expected = 1'b1;
    bist_fail_expected = 1'b1;
    bist_watch = 1'b1;
    wait_cycles(3);
    bist_start = 1'b0;
  endtask

  // Starts a test and returns the edge at which the design sees bist_start
  task automatic bist_begin(output longint start_cycle);
    bist_watch = 1'b0;
    tick();
    bist_start = 1'b1;
    tick();
    start_cycle = cycle;
    wait_cycles(3);
    bist_start = 1'b0;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b, bist_fail %b after an accepted bist_start", bist_done, bist_fail));
    bist_done_expected = 1'b0;
    bist_fail_expected = 1'b0;
    bist_watch = 1'b1;
  endtask

  task automatic bist_finish(input longint start_cycle);
    longint duration;
    while (bist_done !== 1'b1 && cycle < start_cycle + 2 * BIST_CYCLES)
      tick();
    bist_watch = 1'b0;
    duration = cycle - start_cycle;
    note($sformatf("memory test took %0d cycles, bist_fail %b", duration, bist_fail));
    if (bist_done !== 1'b1)
      fail("memory test did not finish");
    else if (duration < BIST_CYCLES || duration > BIST_CYCLES + BIST_PIPELINE)
      fail($sformatf("memory test took %0d cycles, expected %0d plus at most %0d", duration, BIST_CYCLES, BIST_PIPELINE));
    if (bist_fail !== 1'b0)
      fail("memory test failed on fault-free memories");
    bist_done_expected = 1'b1;
    bist_fail_expected = 1'b0;
    wait_cycles(1);
    bist_watch = 1'b1;
  endtask

  task automatic test_bist();
    longint start_cycle;
    logic [31:0] status;
    watchdog_cycles = 2_500_000;
    power_on_reset();
    check_reset_registers("after power-on reset");
    load_twiddles();
    expect_twiddle_valid(1'b1, "after the table load");

    // Test while stopped
    bist_begin(start_cycle);
    wait_cycles(1000);
    apb_expect(STATUS_ADDRESS, 32'h1 << STATUS_BIST_RUNNING, 32'h3 << STATUS_BIST_RUNNING, "during a memory test");
    apb_write_refused(TWIDDLE_ADDRESS + 12'h10, twiddle_words[4][31:0], "table write during a memory test");
    control_setting = control_value(MODE_8K, 0, 0, 1'b0);
    apb_write_refused(CONTROL_ADDRESS, control_setting | 32'h1, "start during a memory test");
    bist_finish(start_cycle);
    apb_expect(BIST_RESULT_ADDRESS, 32'h0, '1, "after a memory test");
    apb_expect(STATUS_ADDRESS, STATUS_RESET, '1, "after a memory test");

    // The tables must be loaded again
    load_case("qpsk_2k");
    configure(case_mode, case_constellation, case_guard);
    apb_write_refused(CONTROL_ADDRESS, control_setting | 32'h1, "start after a memory test");
    apb_expect(STATUS_ADDRESS, status_value(1'b0, 1'b1, 1'b0), '1, "after a refused start");
    load_twiddles();

    // Refused while running, and the stream goes on untouched
    start_canceller("qpsk_2k after a memory test");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(case_carriers + 200, 200_000);
        bist_refused("while running");
        apb_expect(STATUS_ADDRESS, (32'h1 << STATUS_BIST_REFUSED) | status_value(1'b1, 1'b0, 1'b1), 32'h1F,
                   "after bist_start while running");
      end
    join
    stop_canceller(200_000, "qpsk_2k");
    wait_output(pass_words, 100_000);
    end_pass("qpsk_2k with bist_start while running");
    check_symbols("after bist_start while running");

    // A test abandoned by a second bist_start
    bist_begin(start_cycle);
    wait_cycles(200);
    apb_expect(STATUS_ADDRESS, 32'h1 << STATUS_BIST_RUNNING, 32'h3 << STATUS_BIST_RUNNING, "during a second memory test");
    wait_cycles(5000);
    bist_refused("during a test");
    apb_expect(STATUS_ADDRESS, (32'h1 << STATUS_BIST_REFUSED) | STATUS_RESET, 32'h1F, "after an abandoned memory test");
    wait_cycles(BIST_CYCLES);
    apb_expect(STATUS_ADDRESS, (32'h1 << STATUS_BIST_REFUSED) | STATUS_RESET, 32'h1F, "long after an abandoned memory test");
    apb_write_refused(CONTROL_ADDRESS, control_setting | 32'h1, "start after an abandoned memory test");

    // rst_n clears the outputs and the result
    bist_watch = 1'b0;
    #(3.3);
    pulse_rst_n(RESET_MIN_NS);
    forget_counts();
    settle_after_reset();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b, bist_fail %b after rst_n", bist_done, bist_fail));
    check_reset_registers("after rst_n following memory tests");

    // A full test after reset, then a start once the tables are back
    bist_begin(start_cycle);
    bist_finish(start_cycle);
    apb_expect(BIST_RESULT_ADDRESS, 32'h0, '1, "after a second memory test");
    load_twiddles();
    configure(MODE_2K, 0, 0);
    start_canceller("start with tables loaded after a test");
    stop_canceller(10_000, "stop with no traffic");
    if (bist_done !== 1'b1)
      fail("bist_done fell without a new test");
  endtask

  // Run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    load_twiddle_file();
    case (test_name)
      "workload": test_workload();
      "modes":    test_modes();
      "pass8k":   test_pass8k();
      "stalls":   test_stalls();
      "control":  test_control();
      "resets":   test_resets();
      "twiddle":  test_twiddle();
      "bist":     test_bist();
      "symbols":  test_symbols();
      default:    fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
