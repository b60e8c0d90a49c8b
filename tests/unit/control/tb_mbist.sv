// Memory test against the kit's macro models, with stand-in capture and compare
`timescale 1ps/1ps

module tb_mbist;

  localparam int BUFFER_WORDS = 2048;
  localparam int WORK_WORDS = 1024;
  localparam int TWIDDLE_WORDS = 512;
  localparam int TEST_CYCLES = 10 * BUFFER_WORDS;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR at %0t ps: %s", $time, message);
      end
    end
  endtask

  logic clk = 1'b0;
  always begin
    #5468 clk = 1'b1;
    #5469 clk = 1'b0;
  end

  logic reset_n = 1'b0;
  logic bist_start = 1'b0;
  logic stopped = 1'b1;

  wire        bist_done;
  wire        bist_fail;
  wire        started;
  wire        running;
  wire        refused;
  wire [11:0] result;

  wire        buffer_enable;
  wire        buffer_men;
  wire        buffer_wen;
  wire        buffer_ren;
  wire [10:0] buffer_address;
  wire        buffer_data;
  wire        buffer_check;
  wire        buffer_expect;
  wire [5:0]  buffer_fail;
  wire        work_enable;
  wire        work_a_men;
  wire        work_a_wen;
  wire        work_a_ren;
  wire [9:0]  work_a_address;
  wire        work_a_data;
  wire        work_a_check;
  wire        work_a_expect;
  wire        work_b_men;
  wire        work_b_wen;
  wire        work_b_ren;
  wire [9:0]  work_b_address;
  wire        work_b_data;
  wire        work_b_check;
  wire        work_b_expect;
  wire [3:0]  work_fail;
  wire        twiddle_enable;
  wire        twiddle_men;
  wire        twiddle_wen;
  wire        twiddle_ren;
  wire [8:0]  twiddle_address;
  wire        twiddle_data;
  wire        twiddle_check;
  wire        twiddle_expect;
  wire [1:0]  twiddle_fail;
  wire        bist_clear;

  ici_mbist u_mbist (
    .clk (clk), .reset_n (reset_n), .bist_start (bist_start), .bist_done (bist_done),
    .bist_fail (bist_fail), .stopped (stopped), .started (started), .running (running),
    .refused (refused), .result (result),
    .bist_buffer_enable (buffer_enable), .bist_buffer_men (buffer_men),
    .bist_buffer_wen (buffer_wen), .bist_buffer_ren (buffer_ren),
    .bist_buffer_address (buffer_address), .bist_buffer_data (buffer_data),
    .bist_buffer_check (buffer_check), .bist_buffer_expect (buffer_expect),
    .bist_buffer_fail (buffer_fail),
    .bist_work_enable (work_enable),
    .bist_work_a_men (work_a_men), .bist_work_a_wen (work_a_wen), .bist_work_a_ren (work_a_ren),
    .bist_work_a_address (work_a_address), .bist_work_a_data (work_a_data),
    .bist_work_a_check (work_a_check), .bist_work_a_expect (work_a_expect),
    .bist_work_b_men (work_b_men), .bist_work_b_wen (work_b_wen), .bist_work_b_ren (work_b_ren),
    .bist_work_b_address (work_b_address), .bist_work_b_data (work_b_data),
    .bist_work_b_check (work_b_check), .bist_work_b_expect (work_b_expect),
    .bist_work_fail (work_fail),
    .bist_twiddle_enable (twiddle_enable), .bist_twiddle_men (twiddle_men),
    .bist_twiddle_wen (twiddle_wen), .bist_twiddle_ren (twiddle_ren),
    .bist_twiddle_address (twiddle_address), .bist_twiddle_data (twiddle_data),
    .bist_twiddle_check (twiddle_check), .bist_twiddle_expect (twiddle_expect),
    .bist_twiddle_fail (twiddle_fail),
    .bist_clear (bist_clear));

  // Faults, one slot per macro in result order
  int          fault_kind[12];
  int          fault_bit[12];
  int          fault_port[12];
  logic [10:0] fault_address[12];
  logic        fault_value[12];
  int          reads[16];
  int          writes[16];

  genvar g;
  generate
    for (g = 0; g < 6; g++) begin : g_buffer
      buffer_stand_in u_buffer (
        .clk (clk), .reset_n (reset_n), .enable (buffer_enable), .men (buffer_men),
        .wen (buffer_wen), .ren (buffer_ren), .address (buffer_address), .data (buffer_data),
        .check (buffer_check), .expected (buffer_expect), .clear (bist_clear),
        .fault_kind (fault_kind[g]), .fault_bit (fault_bit[g]), .fault_address (fault_address[g]),
        .fault_value (fault_value[g]), .fail (buffer_fail[g]), .reads (reads[g]),
        .writes (writes[g]));
    end
    for (g = 0; g < 4; g++) begin : g_work
      work_stand_in u_work (
        .clk (clk), .reset_n (reset_n), .enable (work_enable),
        .a_men (work_a_men), .a_wen (work_a_wen), .a_ren (work_a_ren),
        .a_address (work_a_address), .a_data (work_a_data), .a_check (work_a_check),
        .a_expected (work_a_expect),
        .b_men (work_b_men), .b_wen (work_b_wen), .b_ren (work_b_ren),
        .b_address (work_b_address), .b_data (work_b_data), .b_check (work_b_check),
        .b_expected (work_b_expect), .clear (bist_clear),
        .fault_kind (fault_kind[6 + g]), .fault_port (fault_port[6 + g]),
        .fault_bit (fault_bit[6 + g]), .fault_address (fault_address[6 + g][9:0]),
        .fault_value (fault_value[6 + g]), .fail (work_fail[g]),
        .a_reads (reads[6 + g]), .a_writes (writes[6 + g]),
        .b_reads (reads[12 + g]), .b_writes (writes[12 + g]));
    end
    for (g = 0; g < 2; g++) begin : g_twiddle
      twiddle_stand_in u_twiddle (
        .clk (clk), .reset_n (reset_n), .enable (twiddle_enable), .men (twiddle_men),
        .wen (twiddle_wen), .ren (twiddle_ren), .address (twiddle_address), .data (twiddle_data),
        .check (twiddle_check), .expected (twiddle_expect), .clear (bist_clear),
        .fault_kind (fault_kind[10 + g]), .fault_bit (fault_bit[10 + g]),
        .fault_address (fault_address[10 + g][8:0]), .fault_value (fault_value[10 + g]),
        .fail (twiddle_fail[g]), .reads (reads[10 + g]), .writes (writes[10 + g]));
    end
  endgenerate

  // Reference March C- operation k of a macro with n words
  typedef struct {
    bit read;
    bit write;
    int address;
    bit data;
  } operation_t;

  function automatic operation_t march(input int n, input int k);
    operation_t operation;
    int element;
    int index;
    int step;
    bit phase;
    int starts[7] = '{0, 1, 3, 5, 7, 9, 10};
    operation = '{0, 0, 0, 0};
    element = 0;
    while (k >= starts[element + 1] * n) begin
      element++;
    end
    index = k - starts[element] * n;
    if (element == 0 || element == 5) begin
      step = index;
      phase = (element == 0);
    end else begin
      step = index / 2;
      phase = index % 2;
    end
    operation.address = (element == 3 || element == 4) ? n - 1 - step : step;
    operation.read = !phase;
    operation.write = phase;
    // Writes 0, 1, 0, 1, 0 by element; reads expect the value written before
    operation.data = phase ? (element % 2 == 1) : (element % 2 == 0);
    return operation;
  endfunction

  // Pin checker, cycle 0 is the first operation
  int cycle = -1;
  bit abandoned = 1'b0;

  task automatic check_group(input string group, input int c, input int n, input int ports,
                             input bit enable, input bit [1:0] men, input bit wen, input bit ren,
                             input int address, input bit data, input bit [1:0] check_bits,
                             input bit expected);
    operation_t operation;
    operation_t earlier;
    int length;
    int port;
    bit [1:0] want_men;
    bit [1:0] want_check;
    length = 10 * n;
    want_men = 2'b00;
    want_check = 2'b00;
    if (c >= 0 && c < ports * length) begin
      port = c / length;
      operation = march(n, c % length);
      want_men[port] = 1'b1;
      check((men & 2'(ports == 2 ? 3 : 1)) == want_men && wen == operation.write &&
            ren == operation.read && address == operation.address &&
            (!operation.write || data == operation.data),
            $sformatf("%s cycle %0d: men %b wen %b ren %b address %0d data %b, expected %b %b %b %0d %b",
                      group, c, men, wen, ren, address, data, want_men, operation.write,
                      operation.read, operation.address, operation.data));
    end else begin
      check(men == 2'b00, $sformatf("%s cycle %0d: macro enabled after the test", group, c));
    end
    check(enable == (c >= 0 && c < ports * length + 2),
          $sformatf("%s cycle %0d: BIST enable %b", group, c, enable));
    if (c >= 2 && c - 2 < ports * length) begin
      earlier = march(n, (c - 2) % length);
      if (earlier.read) begin
        want_check[(c - 2) / length] = 1'b1;
      end
    end
    check(check_bits == want_check && (want_check == 2'b00 || expected == earlier.data),
          $sformatf("%s cycle %0d: check %b expect %b", group, c, check_bits, expected));
  endtask

  always @(negedge clk) begin
    if (!reset_n || abandoned) begin
      cycle = -1;
    end else if (started) begin
      cycle = 0;
    end else if (cycle >= 0) begin
      cycle++;
    end
    if (cycle >= 0 && cycle < TEST_CYCLES + 8) begin
      check_group("buffer", cycle, BUFFER_WORDS, 1, buffer_enable, {1'b0, buffer_men}, buffer_wen,
                  buffer_ren, buffer_address, buffer_data, {1'b0, buffer_check}, buffer_expect);
      check_group("work", cycle, WORK_WORDS, 2, work_enable, {work_b_men, work_a_men}, work_a_wen,
                  work_a_ren, work_a_address, work_a_data, {work_b_check, work_a_check},
                  work_a_expect);
      check((work_a_wen == work_b_wen) && (work_a_ren == work_b_ren) &&
            (work_a_address == work_b_address) && (work_a_expect == work_b_expect),
            "work ports disagree");
      check_group("twiddle", cycle, TWIDDLE_WORDS, 1, twiddle_enable, {1'b0, twiddle_men},
                  twiddle_wen, twiddle_ren, twiddle_address, twiddle_data,
                  {1'b0, twiddle_check}, twiddle_expect);
    end
  end

  task automatic clear_faults();
    for (int i = 0; i < 12; i++) begin
      fault_kind[i] = 0;
      fault_bit[i] = 0;
      fault_port[i] = 0;
      fault_address[i] = 0;
      fault_value[i] = 0;
    end
  endtask

  // Rising edge of bist_start, then wait for bist_done
  task automatic run_test(input string name, input logic [11:0] expected_result, input bit count);
    int duration;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    check(started && running && !bist_done && !bist_fail && !refused,
          {name, ": test not started in the next cycle"});
    bist_start = 1'b0;
    duration = 1;
    while (!bist_done) begin
      @(negedge clk);
      duration++;
      check(running || bist_done, {name, ": running fell early"});
      if (duration > TEST_CYCLES + 100) begin
        check(1'b0, {name, ": no bist_done"});
        break;
      end
    end
    check(!running, {name, ": running after done"});
    check(result == expected_result,
          $sformatf("%s: result %03h, expected %03h", name, result, expected_result));
    check(bist_fail == (expected_result != 0), $sformatf("%s: bist_fail %b", name, bist_fail));
    check(duration == TEST_CYCLES + 4, $sformatf("%s: %0d cycles", name, duration));
    if (count) begin
      for (int i = 0; i < 6; i++) begin
        check(reads[i] == 5 * BUFFER_WORDS && writes[i] == 5 * BUFFER_WORDS,
              $sformatf("%s: buffer %0d saw %0d reads and %0d writes", name, i, reads[i], writes[i]));
      end
      for (int i = 6; i < 10; i++) begin
        check(reads[i] == 5 * WORK_WORDS && writes[i] == 5 * WORK_WORDS &&
              reads[i + 6] == 5 * WORK_WORDS && writes[i + 6] == 5 * WORK_WORDS,
              $sformatf("%s: work %0d saw %0d/%0d reads and %0d/%0d writes", name, i - 6,
                        reads[i], reads[i + 6], writes[i], writes[i + 6]));
      end
      for (int i = 10; i < 12; i++) begin
        check(reads[i] == 5 * TWIDDLE_WORDS && writes[i] == 5 * TWIDDLE_WORDS,
              $sformatf("%s: twiddle %0d saw %0d reads and %0d writes", name, i - 10, reads[i], writes[i]));
      end
    end
    $display("run %-40s result %03h fail %b, %0d cycles from the start edge to bist_done",
             name, result, bist_fail, duration);
    repeat (3) @(negedge clk);
    check(bist_done && bist_fail == (expected_result != 0) && result == expected_result,
          {name, ": outputs not held"});
  endtask

  task automatic expect_refused(input string name);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    check(bist_done && bist_fail && refused && !running, {name, ": not refused in the next cycle"});
    bist_start = 1'b0;
    repeat (2) @(negedge clk);
    check(bist_done && bist_fail && refused, {name, ": refusal not held"});
    $display("run %-40s refused", name);
  endtask

  initial begin
    int macro;
    clear_faults();
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);
    check(!bist_done && !bist_fail && !running && !refused && result == 0, "outputs after reset");
    check(!$isunknown({bist_done, bist_fail, started, running, refused, result, buffer_enable,
                       buffer_men, buffer_wen, buffer_ren, buffer_address, buffer_data,
                       buffer_check, buffer_expect, work_enable, work_a_men, work_a_wen,
                       work_a_ren, work_a_address, work_a_data, work_a_check, work_a_expect,
                       work_b_men, work_b_check, twiddle_enable, twiddle_men, twiddle_wen,
                       twiddle_ren, twiddle_address, twiddle_data, twiddle_check,
                       twiddle_expect, bist_clear}),
          "memory test outputs unknown after reset");

    // Clean macros pass, and every macro sees the whole sequence
    run_test("clean", 12'h000, 1'b1);

    // A stuck cell in each macro in turn, on port A and port B of the work RAM
    for (macro = 0; macro < 12; macro++) begin
      clear_faults();
      fault_kind[macro] = 1;
      fault_bit[macro] = int'($urandom_range(macro < 6 ? 63 : 31));
      fault_address[macro] = 11'($urandom_range(macro < 6 ? 2047 : (macro < 10 ? 1023 : 511)));
      fault_value[macro] = 1'($urandom);
      fault_port[macro] = macro % 2;
      run_test($sformatf("stuck-at-%0d cell, macro %0d port %0d", fault_value[macro], macro,
                         fault_port[macro]), 12'(1 << macro), 1'b0);
    end

    // Address line faults
    clear_faults();
    fault_kind[2] = 2;
    fault_bit[2] = 7;
    fault_kind[8] = 2;
    fault_bit[8] = 0;
    fault_port[8] = 1;
    fault_kind[11] = 2;
    fault_bit[11] = 8;
    run_test("address lines stuck in macros 2, 8 and 11", 12'h904, 1'b0);
    clear_faults();
    run_test("clean again", 12'h000, 1'b0);

    // Refusals: while the canceller is not stopped, and while a test runs
    @(negedge clk);
    stopped = 1'b0;
    expect_refused("bist_start while not stopped");
    @(negedge clk);
    stopped = 1'b1;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (1000) @(negedge clk);
    abandoned = 1'b1;
    expect_refused("bist_start during a test");
    check(!buffer_enable && !work_enable && !twiddle_enable, "test abandoned");
    check(result == 12'h000, "no result from an abandoned test");
    abandoned = 1'b0;
    run_test("accepted start after a refusal", 12'h000, 1'b0);

    // rst_n during a test clears the outputs
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (500) @(negedge clk);
    reset_n = 1'b0;
    @(negedge clk);
    check(!bist_done && !bist_fail && !running && !refused && !buffer_enable && !buffer_men,
          "reset during a test");

    // bist_start high when the reset ends counts as a rising edge
    bist_start = 1'b1;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    check(started && running, "bist_start high at the end of the reset starts a test");
    bist_start = 1'b0;
    reset_n = 1'b0;
    repeat (3) @(negedge clk);

    // A rising edge in the first cycle after the reset
    reset_n = 1'b1;
    run_test("start in the first cycle after reset", 12'h000, 1'b0);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS mbist");
    end else begin
      $display("UNIT FAIL mbist");
      $error("mbist bench failed");
    end
    $finish;
  end

endmodule
