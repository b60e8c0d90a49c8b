// Register handshake between pclk and clk: register map, refusals and resets
`timescale 1ps/1ps

module tb_handshake;

  localparam int CLK_HALF_LOW = 5469;
  localparam int CLK_HALF_HIGH = 5468;
  localparam int CLK_PERIOD = CLK_HALF_LOW + CLK_HALF_HIGH;
  localparam int PCLK_PERIOD = 20000;
  localparam int RESET_LENGTH = 160000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] IDLE_LIMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ITERATION = 12'h010;
  localparam logic [11:0] SYMBOLS = 12'h014;
  localparam logic [11:0] BIST_RESULT = 12'h018;
  localparam logic [11:0] TWIDDLE = 12'h800;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Clocks with a random phase
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
  end

  int clk_phase;
  int pclk_phase;

  initial begin
    #1;
    clk_phase = int'($urandom_range(CLK_PERIOD - 1, 1));
    pclk_phase = int'($urandom_range(PCLK_PERIOD - 1, 1));
    $display("seed %0d: clk phase %0d ps, pclk phase %0d ps", seed, clk_phase, pclk_phase);
  end

  initial begin
    #2;
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_HALF_HIGH);
      clk = 1'b0;
      #(CLK_HALF_LOW);
    end
  end

  initial begin
    #2;
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // Resets and their synchronizers, wired as at the top level
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire  clk_reset_n;
  wire  pclk_reset_n;
  wire  clk_reset_seen_n;
  wire  preset_seen_n;

  ici_reset_sync u_clk_reset (
    .clk (clk), .reset_in_n (rst_n), .scan_mode (1'b0), .reset_out_n (clk_reset_n));
  ici_reset_sync u_pclk_reset (
    .clk (pclk), .reset_in_n (presetn), .scan_mode (1'b0), .reset_out_n (pclk_reset_n));
  ici_reset_sync u_clk_reset_in_pclk (
    .clk (pclk), .reset_in_n (rst_n), .scan_mode (1'b0), .reset_out_n (clk_reset_seen_n));
  ici_sync u_preset_in_clk (
    .clk (clk), .reset_n (1'b1), .d (presetn), .q (preset_seen_n));

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0]  pstrb = 4'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  wire         request;
  wire         request_write;
  wire  [9:0]  request_address;
  wire  [31:0] request_data;
  wire         acknowledge;
  wire         response_error;
  wire  [31:0] response_data;

  ici_registers u_registers (
    .pclk (pclk), .reset_n (pclk_reset_n), .clk_reset_seen_n (clk_reset_seen_n),
    .apb_psel (psel), .apb_penable (penable), .apb_pwrite (pwrite), .apb_paddr (paddr),
    .apb_pwdata (pwdata), .apb_pstrb (pstrb), .apb_pprot (3'd0), .apb_prdata (prdata),
    .apb_pready (pready), .apb_pslverr (pslverr),
    .request (request), .request_write (request_write), .request_address (request_address),
    .request_data (request_data), .acknowledge (acknowledge), .response_error (response_error),
    .response_data (response_data));

  // Sequencer and memory test stand-ins
  wire        enable;
  wire [1:0]  mode;
  wire [1:0]  constellation;
  wire [1:0]  guard;
  wire [19:0] idle_limit;
  wire        twiddle_write;
  wire [8:0]  twiddle_index;
  wire [31:0] twiddle_data;

  bit         sequencer_follows = 1'b1;
  logic       stopped_forced = 1'b1;
  logic       stopped_follow;
  wire        stopped = sequencer_follows ? stopped_follow : stopped_forced;

  always @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      stopped_follow <= 1'b1;
    end else begin
      stopped_follow <= ~enable;
    end
  end

  logic        iteration_running = 1'b0;
  logic [15:0] iteration_cycles = 16'd0;
  logic [15:0] symbols_sent = 16'd0;
  logic [15:0] symbols_cancelled = 16'd0;
  logic        bist_started = 1'b0;
  logic        bist_running = 1'b0;
  logic        bist_refused = 1'b0;
  logic        bist_failed = 1'b0;
  logic [11:0] bist_result = 12'd0;

  ici_control u_control (
    .clk (clk), .reset_n (clk_reset_n), .preset_seen_n (preset_seen_n),
    .request (request), .request_write (request_write), .request_address (request_address),
    .request_data (request_data), .acknowledge (acknowledge), .response_error (response_error),
    .response_data (response_data),
    .enable (enable), .mode (mode), .constellation (constellation), .guard (guard),
    .idle_limit (idle_limit),
    .twiddle_write (twiddle_write), .twiddle_index (twiddle_index), .twiddle_data (twiddle_data),
    .stopped (stopped), .iteration_running (iteration_running),
    .iteration_cycles (iteration_cycles), .symbols_sent (symbols_sent),
    .symbols_cancelled (symbols_cancelled),
    .bist_started (bist_started), .bist_running (bist_running), .bist_refused (bist_refused),
    .bist_failed (bist_failed), .bist_result (bist_result));

  // Twiddle write monitor
  int         twiddle_pulses = 0;
  logic [8:0] twiddle_last_index;
  logic [31:0] twiddle_last_data;

  always @(posedge clk) begin
    if (twiddle_write) begin
      twiddle_pulses <= twiddle_pulses + 1;
      twiddle_last_index <= twiddle_index;
      twiddle_last_data <= twiddle_data;
    end
  end

  // The sequencer must never see enable during a memory test
  always @(posedge clk) begin
    if (enable && bist_running) begin
      check(1'b0, "enable reached the sequencer during a memory test");
    end
  end

  // APB master, reset by presetn
  int   access_count = 0;
  bit   back_to_back = 1'b0;
  time  last_completion = 0;
  time  setup_edge_time;

  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output bit error, output bit aborted, output int waits);
    read_data = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    // Back to back, the next setup phase follows the completing cycle at once.
    if (!(back_to_back && $time == last_completion)) begin
      @(posedge pclk);
      #1;
    end
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = strobe;
    access_count++;
    @(posedge pclk);
    setup_edge_time = $time;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    #1;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > 200) begin
        check(1'b0, $sformatf("APB access to 0x%03h hangs", address));
        $finish;
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    last_completion = $time;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input bit expect_error, input string what);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, address, data, 4'hF, read_data, error, aborted, waits);
    check(!aborted, {what, ": aborted"});
    check(error == expect_error, $sformatf("%s: write 0x%03h = 0x%08h gave PSLVERR %0d",
                                           what, address, data, error));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input bit expect_error, input string what);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, 32'd0, 4'h0, read_data, error, aborted, waits);
    check(!aborted, {what, ": aborted"});
    check(error == expect_error, $sformatf("%s: read 0x%03h gave PSLVERR %0d", what, address, error));
    check(read_data == expected, $sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h",
                                           what, address, read_data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, 32'd0, 4'h0, value, error, aborted, waits);
    check(!aborted && !error, $sformatf("read 0x%03h failed", address));
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_twiddles(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      write_expect(TWIDDLE + 12'(index * 4), {16'(index), 16'(~index)}, 1'b0, "twiddle load");
    end
  endtask

  task automatic power_on(input int length);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Register map and refusals
  task automatic test_register_map();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    int pulses;

    // The first access after presetn waits for the target's own reset release.
    apb_access(1'b0, ID, 32'd0, 4'h0, read_data, error, aborted, waits);
    check(read_data == 32'h49434901 && !error && waits <= 2, "ID read right after presetn");
    apb_access(1'b0, ID, 32'd0, 4'h0, read_data, error, aborted, waits);
    check(read_data == 32'h49434901 && !error && waits == 0,
          $sformatf("ID read in the first access cycle: 0x%08h, PSLVERR %0d, %0d wait states",
                    read_data, error, waits));
    write_expect(ID, 32'h0, 1'b1, "ID is read-only");

    read_expect(CONTROL, 32'd0, 1'b0, "CONTROL reset");
    read_expect(IDLE_LIMIT, 32'h20000, 1'b0, "IDLE_LIMIT reset");
    read_expect(STATUS, 32'h2, 1'b0, "STATUS reset");
    read_expect(ITERATION, 32'd0, 1'b0, "ITERATION reset");
    read_expect(SYMBOLS, 32'd0, 1'b0, "SYMBOLS reset");
    read_expect(BIST_RESULT, 32'd0, 1'b0, "BIST_RESULT reset");

    // Unlisted offsets, write-only and read-only registers
    read_expect(12'h01C, 32'd0, 1'b1, "unlisted 0x01C");
    read_expect(12'h3F0, 32'd0, 1'b1, "unlisted 0x3F0");
    read_expect(12'h7FC, 32'd0, 1'b1, "unlisted 0x7FC");
    write_expect(12'h01C, 32'hFFFFFFFF, 1'b1, "unlisted write");
    write_expect(12'h7FC, 32'hFFFFFFFF, 1'b1, "unlisted write");
    read_expect(TWIDDLE, 32'd0, 1'b1, "TWIDDLE read");
    read_expect(12'hFFC, 32'd0, 1'b1, "TWIDDLE read");
    write_expect(STATUS, 32'hFFFFFFFF, 1'b1, "STATUS write");
    write_expect(ITERATION, 32'hFFFFFFFF, 1'b1, "ITERATION write");
    write_expect(SYMBOLS, 32'hFFFFFFFF, 1'b1, "SYMBOLS write");
    write_expect(BIST_RESULT, 32'hFFFFFFFF, 1'b1, "BIST_RESULT write");
    read_expect(STATUS, 32'h2, 1'b0, "STATUS unchanged");

    // Byte offset ignored
    read_expect(IDLE_LIMIT + 12'd3, 32'h20000, 1'b0, "byte offset ignored");

    // Partial strobes complete at once and change nothing
    for (int strobe = 0; strobe < 15; strobe++) begin
      apb_access(1'b1, IDLE_LIMIT, 32'h12345, 4'(strobe), read_data, error, aborted, waits);
      check(error && waits == 0 && read_data == 0, $sformatf("strobe %0h refused at once", strobe));
    end
    read_expect(IDLE_LIMIT, 32'h20000, 1'b0, "IDLE_LIMIT kept after partial strobes");

    // IDLE_LIMIT keeps 20 bits
    write_expect(IDLE_LIMIT, 32'hFFFFFFFF, 1'b0, "IDLE_LIMIT write");
    read_expect(IDLE_LIMIT, 32'h000FFFFF, 1'b0, "IDLE_LIMIT width");
    check(idle_limit == 20'hFFFFF, "idle_limit output");
    write_expect(IDLE_LIMIT, 32'h00054321, 1'b0, "IDLE_LIMIT write");
    check(idle_limit == 20'h54321, "idle_limit output");

    // Back-to-back accesses, each answered by its own handshake
    back_to_back = 1'b1;
    write_expect(IDLE_LIMIT, 32'h0000A5A5, 1'b0, "back-to-back write");
    read_expect(IDLE_LIMIT, 32'h0000A5A5, 1'b0, "back-to-back read");
    write_expect(STATUS, 32'h0, 1'b1, "back-to-back refused write");
    read_expect(IDLE_LIMIT, 32'h0000A5A5, 1'b0, "back-to-back read after a refusal");
    write_expect(IDLE_LIMIT, 32'h00054321, 1'b0, "back-to-back write");
    read_expect(IDLE_LIMIT, 32'h00054321, 1'b0, "back-to-back read");
    back_to_back = 1'b0;

    // Status paths
    @(negedge clk);
    iteration_running = 1'b1;
    iteration_cycles = 16'hA5C3;
    symbols_sent = 16'h1234;
    symbols_cancelled = 16'hFEDC;
    bist_running = 1'b1;
    bist_refused = 1'b1;
    bist_failed = 1'b1;
    bist_result = 12'hA5F;
    read_expect(STATUS, 32'h7A, 1'b0, "STATUS fields");
    read_expect(ITERATION, 32'hA5C3, 1'b0, "ITERATION");
    read_expect(SYMBOLS, 32'hFEDC1234, 1'b0, "SYMBOLS");
    read_expect(BIST_RESULT, 32'hA5F, 1'b0, "BIST_RESULT");
    @(negedge clk);
    iteration_running = 1'b0;
    bist_running = 1'b0;
    bist_refused = 1'b0;
    bist_failed = 1'b0;
    bist_result = 12'd0;

    // Twiddle tables: in order, out of order, restarted, refused
    pulses = twiddle_pulses;
    load_twiddles(0, 511);
    clk_cycles(4);
    check(twiddle_pulses - pulses == 512, "one twiddle_write per accepted word");
    check(twiddle_last_index == 9'd511 && twiddle_last_data == {16'd511, 16'(~511)},
          "twiddle index and data");
    read_expect(STATUS, 32'h6, 1'b0, "twiddle_valid after words 0 to 511");
    write_expect(TWIDDLE + 12'd20, 32'h0, 1'b0, "twiddle word 5");
    read_expect(STATUS, 32'h2, 1'b0, "twiddle_valid cleared by a word out of order");
    load_twiddles(0, 99);
    load_twiddles(101, 511);
    read_expect(STATUS, 32'h2, 1'b0, "twiddle_valid stays clear with a word missing");
    load_twiddles(0, 200);
    load_twiddles(0, 511);
    read_expect(STATUS, 32'h6, 1'b0, "word 0 starts a new sequence");
    load_twiddles(511, 511);
    read_expect(STATUS, 32'h2, 1'b0, "a repeated last word clears twiddle_valid");
    load_twiddles(0, 511);
    read_expect(STATUS, 32'h6, 1'b0, "twiddle_valid again");

    // bist_started clears twiddle_valid
    @(negedge clk);
    bist_started = 1'b1;
    @(negedge clk);
    bist_started = 1'b0;
    read_expect(STATUS, 32'h2, 1'b0, "twiddle_valid cleared by a memory test");

    // Twiddle writes refused during a test
    @(negedge clk);
    bist_running = 1'b1;
    pulses = twiddle_pulses;
    write_expect(TWIDDLE, 32'h1, 1'b1, "TWIDDLE write during a memory test");
    write_expect(CONTROL, 32'h1, 1'b1, "start during a memory test");
    write_expect(CONTROL, 32'h5, 1'b1, "start in 8K during a memory test");
    write_expect(CONTROL, 32'h0000002A, 1'b0, "CONTROL fields during a memory test");
    read_expect(CONTROL, 32'h2A, 1'b0, "CONTROL fields during a memory test");
    @(negedge clk);
    bist_running = 1'b0;
    check(twiddle_pulses == pulses, "no twiddle_write for a refused word");

    // CONTROL while stopped
    write_expect(CONTROL, 32'h00000006, 1'b1, "mode 3 refused");
    write_expect(CONTROL, 32'h00000018, 1'b1, "constellation 3 refused");
    write_expect(CONTROL, 32'h00000003, 1'b1, "start in 4K without tables");
    write_expect(CONTROL, 32'h00000001, 1'b1, "start in 2K without tables");
    read_expect(CONTROL, 32'h2A, 1'b0, "refused writes change nothing");
    write_expect(CONTROL, 32'hFFFFFF80 | 32'h00000052, 1'b0, "unlisted CONTROL bits ignored");
    read_expect(CONTROL, 32'h52, 1'b0, "unlisted CONTROL bits read 0");

    // 8K starts without tables
    write_expect(CONTROL, 32'h00000005, 1'b0, "start in 8K without tables");
    clk_cycles(3);
    check(enable == 1'b1 && mode == 2'd2, "enable and mode outputs");
    read_expect(STATUS, 32'h1, 1'b0, "STATUS running");

    // Running: only clearing enable is accepted
    write_expect(CONTROL, 32'h00000003, 1'b1, "mode change while running");
    write_expect(CONTROL, 32'h0000000D, 1'b1, "constellation change while running");
    write_expect(CONTROL, 32'h00000025, 1'b1, "guard change while running");
    write_expect(CONTROL, 32'h00000005, 1'b0, "same value while running");
    pulses = twiddle_pulses;
    write_expect(TWIDDLE, 32'h1, 1'b1, "TWIDDLE write while running");
    check(twiddle_pulses == pulses, "no twiddle_write while running");

    // Stopping takes a while; enable may not be set again meanwhile
    sequencer_follows = 1'b0;
    stopped_forced = 1'b0;
    write_expect(CONTROL, 32'h00000004, 1'b0, "clear enable while running");
    write_expect(CONTROL, 32'h00000005, 1'b1, "enable again before stopped");
    write_expect(CONTROL, 32'h00000006, 1'b1, "mode change before stopped");
    write_expect(TWIDDLE, 32'h1, 1'b1, "TWIDDLE write before stopped");
    read_expect(STATUS, 32'h0, 1'b0, "STATUS stopping");
    @(negedge clk);
    stopped_forced = 1'b1;
    sequencer_follows = 1'b1;
    write_expect(CONTROL, 32'h0000004B, 1'b1, "start in 2K, tables cleared by the test");
    load_twiddles(0, 511);
    write_expect(CONTROL, 32'h0000004B, 1'b0, "start in 4K with tables");
    clk_cycles(3);
    check(enable && mode == 2'd1 && constellation == 2'd1 && guard == 2'd2, "configuration outputs");
    write_expect(CONTROL, 32'h0000004A, 1'b0, "stop");
    clk_cycles(3);

    // A memory test accepted in the cycle of a start wins
    fork
      write_expect(CONTROL, 32'h0000004B, 1'b0, "start meeting a memory test");
      begin
        @(posedge clk iff u_control.access);
        @(negedge clk);
        bist_started = 1'b1;
        bist_running = 1'b1;
        @(negedge clk);
        bist_started = 1'b0;
      end
    join
    clk_cycles(3);
    check(!enable, "start withdrawn for a memory test");
    @(negedge clk);
    bist_running = 1'b0;
    read_expect(CONTROL, 32'h4A, 1'b0, "enable cleared by the memory test");
    read_expect(STATUS, 32'h2, 1'b0, "tables cleared by the memory test");
  endtask

  // Reset in any cycle of a handshake
  int phase_hits[4][64];
  int outcome_hits[4][4];
  int release_window_max = 0;

  function automatic int handshake_phase();
    return {u_registers.waiting_q, u_registers.request_q, u_control.request_seen,
            u_control.acknowledge_q, u_registers.acknowledge_seen, u_registers.ready_q};
  endfunction

  task automatic set_state(input logic [19:0] limit, input logic [6:0] fields);
    write_expect(IDLE_LIMIT, {12'd0, limit}, 1'b0, "set IDLE_LIMIT");
    write_expect(CONTROL, {25'd0, fields}, 1'b0, "set CONTROL");
  endtask

  // kind: 0 presetn alone, 1 rst_n alone, 2 both together, 3 both staggered
  // access: 0 IDLE_LIMIT write, 1 CONTROL write, 2 TWIDDLE write, 3 IDLE_LIMIT read
  task automatic reset_case(input int kind, input int access, input int offset, input int length);
    logic [19:0] old_limit;
    logic [19:0] new_limit;
    logic [6:0]  old_fields;
    logic [6:0]  new_fields;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          waits;
    int          pulses;
    bit          acknowledged_at_fall;
    bit          completed_at_fall;
    bit          access_done;
    time         release_time;
    time         presetn_release;
    int          started_before;
    int          phase;
    string       name;

    name = $sformatf("reset kind %0d access %0d offset %0d ps", kind, access, offset);
    old_limit = 20'($urandom);
    new_limit = ~old_limit;
    old_fields = {2'($urandom), 2'($urandom_range(2)), 2'($urandom_range(2)), 1'b0};
    new_fields = {~old_fields[6:5], 2'((old_fields[4:3] + 1) % 3), 2'((old_fields[2:1] + 2) % 3), 1'b0};
    set_state(old_limit, old_fields);
    pulses = twiddle_pulses;
    access_done = 1'b0;

    case (access)
      0: begin address = IDLE_LIMIT; data = {12'hABC, new_limit}; end
      1: begin address = CONTROL; data = {25'h1ABCDEF, new_fields}; end
      2: begin address = TWIDDLE + 12'h1FC; data = 32'($urandom); end
      default: begin address = IDLE_LIMIT; data = 32'd0; end
    endcase

    started_before = access_count;
    fork
      begin
        apb_access(access != 3, address, data, 4'hF, read_data, error, aborted, waits);
        access_done = 1'b1;
      end
      begin
        wait (access_count != started_before);
        #(offset);
        phase = handshake_phase();
        phase_hits[kind][phase]++;
        acknowledged_at_fall = acknowledge;
        completed_at_fall = access_done;
        if (kind != 1) begin
          presetn = 1'b0;
        end
        if (kind != 0) begin
          rst_n = 1'b0;
        end
        if (kind == 3) begin
          #($urandom_range(80000));
          presetn = 1'b0;
        end
        #(length);
        if (kind == 3) begin
          if ($urandom_range(1)) begin
            rst_n = 1'b1;
            #($urandom_range(60000));
            presetn = 1'b1;
            presetn_release = $time;
          end else begin
            presetn = 1'b1;
            presetn_release = $time;
            #($urandom_range(60000));
            rst_n = 1'b1;
          end
        end else begin
          rst_n = 1'b1;
          presetn = 1'b1;
          presetn_release = $time;
        end
        release_time = $time;
      end
    join

    // Outcome of the access that met the reset
    if (!aborted && kind != 0 && !completed_at_fall && !acknowledged_at_fall) begin
      check(error && read_data == 0, {name, ": access in progress did not end with PSLVERR"});
    end
    if (kind == 1) begin
      check(!aborted, {name, ": access aborted without presetn"});
      if (!error && access == 3) begin
        check(read_data == {12'd0, old_limit}, {name, ": read returned a wrong value"});
      end
      outcome_hits[kind][error ? 1 : 0]++;
    end else begin
      if (!aborted) begin
        check(completed_at_fall || kind == 3, {name, ": access completed during presetn"});
        check(!error || kind == 3, {name, ": access before presetn failed"});
      end
      outcome_hits[kind][aborted ? 2 : (error ? 1 : 0)]++;
    end
    check(twiddle_pulses - pulses <= 1, {name, ": more than one twiddle_write"});
    if (twiddle_pulses != pulses) begin
      check(twiddle_last_index == 9'd127 && twiddle_last_data == data, {name, ": twiddle word torn"});
    end

    // First access after the reset ends
    if (kind == 0) begin
      apb_access(1'b0, IDLE_LIMIT, 32'd0, 4'h0, value, error, aborted, waits);
      check(!error && !aborted, {name, ": first access after presetn failed"});
      check(value == {12'd0, old_limit} || (access == 0 && value == {12'd0, new_limit}),
            $sformatf("%s: IDLE_LIMIT 0x%05h is neither old nor new", name, value));
      read_value(CONTROL, value);
      check(value == {25'd0, old_fields} || (access == 1 && value == {25'd0, new_fields}),
            $sformatf("%s: CONTROL 0x%02h is neither old nor new", name, value));
    end else begin
      // Accesses answer PSLVERR at once until the release reaches pclk, and
      // normally from 4 pclk plus 3 clk cycles after rst_n rises.
      forever begin
        apb_access(1'b0, IDLE_LIMIT, 32'd0, 4'h0, value, error, aborted, waits);
        check(!aborted, {name, ": aborted after reset"});
        if (!error) begin
          break;
        end
        check((waits == 0 || (kind != 1 && setup_edge_time < presetn_release + 3 * PCLK_PERIOD))
              && value == 0, $sformatf("%s: PSLVERR after rst_n not given at once (%0d waits, setup %0t, presetn up %0t, last release %0t)", name, waits, setup_edge_time, presetn_release, release_time));
        check(setup_edge_time < release_time + 4 * PCLK_PERIOD + 3 * CLK_PERIOD,
              {name, ": clk-domain registers still refused after 4 pclk + 3 clk"});
      end
      if (int'((setup_edge_time - release_time) / 1000) > release_window_max) begin
        release_window_max = int'((setup_edge_time - release_time) / 1000);
      end
      check(value == 32'h20000, {name, ": IDLE_LIMIT not reset by rst_n"});
      read_value(CONTROL, value);
      check(value == 32'd0, {name, ": CONTROL not reset by rst_n"});
      read_value(STATUS, value);
      check(value == 32'h2, {name, ": STATUS not reset by rst_n"});
    end

    // The first access is followed by one more, to see that nothing hangs.
    write_expect(IDLE_LIMIT, 32'h00020000, 1'b0, {name, ": write after reset"});
  endtask

  // rst_n held low: accesses answer at once
  task automatic test_rst_n_held();
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_access(1'b0, STATUS, 32'd0, 4'h0, value, error, aborted, waits);
    check(error && waits == 0 && value == 0, "read during rst_n answers PSLVERR at once");
    apb_access(1'b1, CONTROL, 32'h5, 4'hF, value, error, aborted, waits);
    check(error && waits == 0, "write during rst_n answers PSLVERR at once");
    apb_access(1'b0, ID, 32'd0, 4'h0, value, error, aborted, waits);
    check(!error && waits == 0 && value == 32'h49434901, "ID during rst_n");
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    read_expect(CONTROL, 32'd0, 1'b0, "CONTROL after a long rst_n");
  endtask

  // presetn alone leaves the clk domain running
  task automatic test_presetn_alone();
    write_expect(IDLE_LIMIT, 32'h0001234, 1'b0, "IDLE_LIMIT before presetn");
    @(posedge pclk);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1;
    check(!pready && !pslverr, "pready and pslverr low during presetn");
    #(RESET_LENGTH);
    presetn = 1'b1;
    check(idle_limit == 20'h01234, "presetn leaves the clk registers");
    read_expect(IDLE_LIMIT, 32'h0001234, 1'b0, "first access after presetn");
  endtask

  int cases = 0;

  initial begin
    #(64'd20_000_000_000);
    check(1'b0, "bench did not finish");
    $display("UNIT FAIL handshake");
    $finish;
  end

  initial begin
    int sweep_step;
    int offsets;
    int lengths;
    sweep_step = 2500;
    if (!$value$plusargs("step=%d", sweep_step)) begin
      sweep_step = 2500;
    end

    // Power-on at the minimum reset length
    power_on(RESET_LENGTH);
    check(!$isunknown({prdata, pready, pslverr, request, acknowledge, enable, mode, constellation,
                       guard, idle_limit, twiddle_write, twiddle_index, twiddle_data}),
          "control outputs unknown after reset");
    test_register_map();
    test_rst_n_held();
    test_presetn_alone();

    // Each reset alone and both, at each point of a handshake
    for (int kind = 0; kind < 4; kind++) begin
      for (int access = 0; access < 4; access++) begin
        for (int offset = 0; offset <= 200000; offset += sweep_step) begin
          lengths = ($urandom_range(3) == 0) ? RESET_LENGTH + int'($urandom_range(200000)) : RESET_LENGTH;
          back_to_back = 1'($urandom);
          reset_case(kind, access, offset + int'($urandom_range(sweep_step - 1)), lengths);
          cases++;
        end
      end
    end

    for (int kind = 0; kind < 4; kind++) begin
      string line;
      int phases;
      phases = 0;
      line = "";
      for (int phase = 0; phase < 64; phase++) begin
        if (phase_hits[kind][phase] != 0) begin
          phases++;
          line = {line, $sformatf(" %06b:%0d", phase[5:0], phase_hits[kind][phase])};
        end
      end
      $display("reset kind %0d: %0d handshake states at the fall (wait req req_seen ack ack_seen ready):%s",
               kind, phases, line);
      $display("reset kind %0d: outcomes OKAY %0d, PSLVERR %0d, aborted %0d", kind,
               outcome_hits[kind][0], outcome_hits[kind][1], outcome_hits[kind][2]);
    end
    $display("first access answered normally after rst_n rose: at most %0d ns later", release_window_max);
    $display("seed %0d: %0d reset cases, %0d checks, %0d errors", seed, cases, checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS handshake");
    end else begin
      $display("UNIT FAIL handshake");
      $error("handshake bench failed");
    end
    $finish;
  end

endmodule
