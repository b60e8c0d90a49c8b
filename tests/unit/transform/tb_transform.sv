// Unit testbench of the transform engine against the bit-true model
`timescale 1ns / 1ps

module tb_transform;

  // Case, from plusargs
  string case_dir;
  int    mode_4k_arg;
  int    guard_arg;
  int    check_stages;

  reg clk = 1'b0;
  reg reset_n = 1'b0;

  always #5 clk = ~clk;

  reg         mode_4k = 1'b1;
  reg  [1:0]  guard = 2'd0;
  reg         start = 1'b0;
  wire        busy;
  wire        done;
  reg         derivative_write = 1'b0;
  reg  [10:0] derivative_address = 11'd0;
  reg  [31:0] derivative_even = 32'd0;
  reg  [31:0] derivative_odd = 32'd0;
  reg         writeback_read = 1'b0;
  reg  [11:0] writeback_bin = 12'd0;
  wire [31:0] writeback_ici;
  reg         twiddle_write = 1'b0;
  reg  [8:0]  twiddle_index = 9'd0;
  reg  [31:0] twiddle_data = 32'd0;

  reg         bist_work_enable = 1'b0;
  reg         bist_work_a_men = 1'b0;
  reg         bist_work_a_wen = 1'b0;
  reg         bist_work_a_ren = 1'b0;
  reg  [9:0]  bist_work_a_address = 10'd0;
  reg         bist_work_a_data = 1'b0;
  reg         bist_work_a_check = 1'b0;
  reg         bist_work_a_expect = 1'b0;
  reg         bist_work_b_men = 1'b0;
  reg         bist_work_b_wen = 1'b0;
  reg         bist_work_b_ren = 1'b0;
  reg  [9:0]  bist_work_b_address = 10'd0;
  reg         bist_work_b_data = 1'b0;
  reg         bist_work_b_check = 1'b0;
  reg         bist_work_b_expect = 1'b0;
  wire [3:0]  bist_work_fail;
  reg         bist_twiddle_enable = 1'b0;
  reg         bist_twiddle_men = 1'b0;
  reg         bist_twiddle_wen = 1'b0;
  reg         bist_twiddle_ren = 1'b0;
  reg  [8:0]  bist_twiddle_address = 9'd0;
  reg         bist_twiddle_data = 1'b0;
  reg         bist_twiddle_check = 1'b0;
  reg         bist_twiddle_expect = 1'b0;
  wire [1:0]  bist_twiddle_fail;
  reg         bist_clear = 1'b0;

  ici_transform dut (
    .clk                  (clk),
    .reset_n              (reset_n),
    .mode_4k              (mode_4k),
    .guard                (guard),
    .start                (start),
    .busy                 (busy),
    .done                 (done),
    .derivative_write     (derivative_write),
    .derivative_address   (derivative_address),
    .derivative_even      (derivative_even),
    .derivative_odd       (derivative_odd),
    .writeback_read       (writeback_read),
    .writeback_bin        (writeback_bin),
    .writeback_ici        (writeback_ici),
    .twiddle_write        (twiddle_write),
    .twiddle_index        (twiddle_index),
    .twiddle_data         (twiddle_data),
    .bist_work_enable     (bist_work_enable),
    .bist_work_a_men      (bist_work_a_men),
    .bist_work_a_wen      (bist_work_a_wen),
    .bist_work_a_ren      (bist_work_a_ren),
    .bist_work_a_address  (bist_work_a_address),
    .bist_work_a_data     (bist_work_a_data),
    .bist_work_a_check    (bist_work_a_check),
    .bist_work_a_expect   (bist_work_a_expect),
    .bist_work_b_men      (bist_work_b_men),
    .bist_work_b_wen      (bist_work_b_wen),
    .bist_work_b_ren      (bist_work_b_ren),
    .bist_work_b_address  (bist_work_b_address),
    .bist_work_b_data     (bist_work_b_data),
    .bist_work_b_check    (bist_work_b_check),
    .bist_work_b_expect   (bist_work_b_expect),
    .bist_work_fail       (bist_work_fail),
    .bist_twiddle_enable  (bist_twiddle_enable),
    .bist_twiddle_men     (bist_twiddle_men),
    .bist_twiddle_wen     (bist_twiddle_wen),
    .bist_twiddle_ren     (bist_twiddle_ren),
    .bist_twiddle_address (bist_twiddle_address),
    .bist_twiddle_data    (bist_twiddle_data),
    .bist_twiddle_check   (bist_twiddle_check),
    .bist_twiddle_expect  (bist_twiddle_expect),
    .bist_twiddle_fail    (bist_twiddle_fail),
    .bist_clear           (bist_clear)
  );

  // Case data
  reg [31:0] twiddle_table [0:511];
  reg [31:0] input_words [0:4095];
  reg [31:0] expected_words [0:4095];
  reg [31:0] stage_words [0:24 * 4096 - 1];

  int errors = 0;
  int points;
  int stages;

  // Work RAM word of a bin, straight from the macro models
  function automatic [31:0] ram_word(input int bin);
    logic [11:0] address;
    logic [1:0]  bank;
    address = bin[11:0];
    bank = {^(address & 12'haaa), ^(address & 12'h555)};
    case (bank)
      2'd0:    ram_word = dut.u_work0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[11:2]];
      2'd1:    ram_word = dut.u_work1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[11:2]];
      2'd2:    ram_word = dut.u_work2.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[11:2]];
      default: ram_word = dut.u_work3.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[11:2]];
    endcase
  endfunction

  task automatic compare_stage(input int stage);
    int mismatches;
    mismatches = 0;
    for (int bin = 0; bin < points; bin++) begin
      if (ram_word(bin) !== stage_words[stage * points + bin]) begin
        if (mismatches < 8) begin
          $display("stage %0d bin %0d: got %08x, model %08x", stage, bin, ram_word(bin), stage_words[stage * points + bin]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("stage %0d: %0d mismatches", stage, mismatches);
      errors += mismatches;
    end
  endtask

  // Stage snapshots. The last write of a stage lands at the end of the next stage's first read cycle.
  int stage_seen = 0;
  reg issue_last;

  always @(posedge clk) begin
    issue_last <= dut.issue;
    if (check_stages != 0 && busy && dut.issue && !issue_last) begin
      stage_seen++;
      if (stage_seen > 1) begin
        @(posedge clk);
        compare_stage(stage_seen - 2);
      end
    end
  end

  task automatic bist_step(input bit port_b, input bit men, input bit wen, input bit ren, input bit data, input bit check, input bit expect_bit);
    bist_work_a_men = port_b ? 1'b0 : men;
    bist_work_a_wen = port_b ? 1'b0 : wen;
    bist_work_a_ren = port_b ? 1'b0 : ren;
    bist_work_a_data = data;
    bist_work_a_check = port_b ? 1'b0 : check;
    bist_work_a_expect = expect_bit;
    bist_work_b_men = port_b ? men : 1'b0;
    bist_work_b_wen = port_b ? wen : 1'b0;
    bist_work_b_ren = port_b ? ren : 1'b0;
    bist_work_b_data = data;
    bist_work_b_check = port_b ? check : 1'b0;
    bist_work_b_expect = expect_bit;
    @(negedge clk);
  endtask

  // Memory test hooks: write ones, read them back with a right and a wrong expectation
  task automatic test_bist();
    bist_work_enable = 1'b1;
    bist_twiddle_enable = 1'b1;
    bist_work_a_address = 10'd37;
    bist_work_b_address = 10'd37;
    for (int port = 0; port < 2; port++) begin
      bist_clear = 1'b1;
      @(negedge clk);
      bist_clear = 1'b0;
      bist_step(port[0], 1, 1, 0, 1, 0, 0);
      bist_step(port[0], 1, 0, 1, 0, 0, 0);
      bist_step(port[0], 0, 0, 0, 0, 0, 0);
      bist_step(port[0], 0, 0, 0, 0, 1, 1);
      bist_step(port[0], 0, 0, 0, 0, 0, 0);
      if (bist_work_fail !== 4'b0000) begin
        $display("memory test port %0d: fail bits %b after a good read", port, bist_work_fail);
        errors++;
      end
      bist_step(port[0], 0, 0, 0, 0, 1, 0);
      bist_step(port[0], 0, 0, 0, 0, 0, 0);
      if (bist_work_fail !== 4'b1111) begin
        $display("memory test port %0d: fail bits %b after a wrong expectation", port, bist_work_fail);
        errors++;
      end
    end
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    @(negedge clk);
    if (bist_work_fail !== 4'b0000) begin
      $display("memory test: fail bits %b not cleared", bist_work_fail);
      errors++;
    end

    bist_twiddle_address = 9'd300;
    bist_twiddle_men = 1'b1;
    bist_twiddle_wen = 1'b1;
    bist_twiddle_data = 1'b0;
    @(negedge clk);
    bist_twiddle_wen = 1'b0;
    bist_twiddle_ren = 1'b1;
    @(negedge clk);
    bist_twiddle_men = 1'b0;
    bist_twiddle_ren = 1'b0;
    @(negedge clk);
    bist_twiddle_check = 1'b1;
    bist_twiddle_expect = 1'b0;
    @(negedge clk);
    bist_twiddle_expect = 1'b1;
    @(negedge clk);
    bist_twiddle_check = 1'b0;
    @(negedge clk);
    if (bist_twiddle_fail !== 2'b11) begin
      $display("memory test: twiddle fail bits %b, expected 11 after one wrong expectation", bist_twiddle_fail);
      errors++;
    end
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_work_enable = 1'b0;
    bist_twiddle_enable = 1'b0;
    @(negedge clk);
  endtask

  int cycles;
  int bist;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("mode_4k=%d", mode_4k_arg)) mode_4k_arg = 1;
    if (!$value$plusargs("guard=%d", guard_arg)) guard_arg = 0;
    if (!$value$plusargs("stages=%d", check_stages)) check_stages = 0;
    if (!$value$plusargs("bist=%d", bist)) bist = 0;
    mode_4k = mode_4k_arg[0];
    guard = guard_arg[1:0];
    points = mode_4k ? 4096 : 2048;
    stages = mode_4k ? 24 : 22;

    $readmemh({case_dir, "/twiddle.hex"}, twiddle_table);
    $readmemh({case_dir, "/input.hex"}, input_words, 0, points - 1);
    $readmemh({case_dir, "/expected.hex"}, expected_words, 0, points - 1);
    if (check_stages != 0) begin
      $readmemh({case_dir, "/stages.hex"}, stage_words, 0, stages * points - 1);
    end

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    if (bist != 0) begin
      test_bist();
    end

    // Twiddle load
    for (int i = 0; i < 512; i++) begin
      twiddle_write = 1'b1;
      twiddle_index = i[8:0];
      twiddle_data = twiddle_table[i];
      @(negedge clk);
    end
    twiddle_write = 1'b0;

    // Derivative writes, two bins a cycle
    for (int i = 0; i < points / 2; i++) begin
      derivative_write = 1'b1;
      derivative_address = i[10:0];
      derivative_even = input_words[2 * i];
      derivative_odd = input_words[2 * i + 1];
      @(negedge clk);
    end
    derivative_write = 1'b0;
    @(negedge clk);
    for (int bin = 0; bin < points; bin++) begin
      if (ram_word(bin) !== input_words[bin]) begin
        if (errors < 8) begin
          $display("derivative write bin %0d: got %08x, written %08x", bin, ram_word(bin), input_words[bin]);
        end
        errors++;
      end
    end

    // Transform
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles == 1 && !busy) begin
        $display("busy did not rise after start");
        errors++;
      end
      if (cycles > 40000) begin
        $fatal(1, "no done after %0d cycles", cycles);
      end
    end while (!done);
    if (busy) begin
      $display("busy still high with done");
      errors++;
    end
    if (check_stages != 0) begin
      compare_stage(stages - 1);
    end
    $display("FIGURE transform_cycles_%s %0d", mode_4k ? "4k" : "2k", cycles);

    // Write-back reads, one bin a cycle, result four cycles later
    fork
      begin
        for (int i = 0; i < points; i++) begin
          writeback_read = 1'b1;
          writeback_bin = i[11:0];
          @(negedge clk);
        end
        writeback_read = 1'b0;
      end
      begin
        repeat (4) @(negedge clk);
        for (int i = 0; i < points; i++) begin
          if (writeback_ici !== expected_words[i]) begin
            if (errors < 16) begin
              $display("bin %0d: got %08x, model %08x", i, writeback_ici, expected_words[i]);
            end
            errors++;
          end
          @(negedge clk);
        end
      end
    join

    if (errors == 0) begin
      $display("TRANSFORM PASS %s", case_dir);
    end else begin
      $display("TRANSFORM FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
