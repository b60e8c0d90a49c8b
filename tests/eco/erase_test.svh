  task automatic erase_write_expect(input logic [31:0] value, input logic [31:0] expected, input string what);
    apb_write(THRESHOLD_ADDRESS, value, what);
    apb_expect(THRESHOLD_ADDRESS, expected, '1, what);
  endtask

  // Refused writes while the canceller runs or stops, each read back
  task automatic erase_refusals(input logic [31:0] kept, input string when);
    apb_result_t result;
    apb_write_refused(THRESHOLD_ADDRESS, kept & 32'h0FF, {"ERASE cleared ", when});
    apb_write_refused(THRESHOLD_ADDRESS, 32'h1FF, {"threshold raised ", when});
    apb_write_refused(THRESHOLD_ADDRESS, 32'h0, {"both fields cleared ", when});
    apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h0, 4'b1101, result);
    check_response(result, 1'b1, THRESHOLD_ADDRESS, 1'b1, {"partial strobes ", when});
    apb_expect(THRESHOLD_ADDRESS, kept, '1, {"after refused writes ", when});
  endtask

  // One pass of the loaded case with THRESHOLD as it stands
  task automatic erase_pass(input string what);
    configure(case_mode, case_constellation, case_guard);
    start_canceller(what);
    begin_pass();
    drive_symbols(0, case_symbols - 1);
    stop_canceller(200_000, what);
    wait_output(pass_words, 100_000);
    end_pass(what);
    check_symbols({"after ", what});
  endtask

  // The first access after presetn rises must complete normally
  task automatic erase_read_after_presetn(input logic [31:0] expected, input int normal_waits, input string what);
    apb_result_t result;
    pulse_presetn(RESET_MIN_NS);
    apb_transfer(1'b0, THRESHOLD_ADDRESS, 32'h0, 4'h0, result);
    check_response(result, 1'b0, THRESHOLD_ADDRESS, 1'b0, {"first access after presetn, ", what});
    if (!result.error && result.data !== expected)
      fail($sformatf("first read of THRESHOLD after presetn (%s) returned %h, expected %h", what, result.data, expected));
    if (result.waits > normal_waits + 2)
      fail($sformatf("first read of THRESHOLD after presetn (%s) took %0d wait states, %0d at most without it",
                     what, result.waits, normal_waits));
    note($sformatf("first access after presetn (%s): %0d wait states", what, result.waits));
    apb_expect(THRESHOLD_ADDRESS, expected, '1, {"after presetn alone, ", what});
  endtask

  // An access in the first pclk cycle after rst_n rises may be refused, since
  // the release may not yet have reached the pclk half. Both answers are taken.
  task automatic erase_access_after_rst_n(input bit write, input logic [31:0] value, input string what);
    apb_result_t result;
    logic [31:0] expected;
    #(3.3);
    pulse_rst_n(RESET_MIN_NS);
    apb_transfer(write, THRESHOLD_ADDRESS, value, 4'hF, result);
    expected = 32'h0;
    if (result.timed_out || result.aborted)
      fail($sformatf("access to THRESHOLD in the first cycle after rst_n (%s) did not complete", what));
    else if (result.error && !write && result.data !== 32'h0)
      fail($sformatf("refused read of THRESHOLD after rst_n (%s) returned %h", what, result.data));
    else if (!result.error && !write && result.data !== 32'h0)
      fail($sformatf("read of THRESHOLD in the first cycle after rst_n (%s) returned %h, rst_n clears it", what, result.data));
    else if (!result.error && write)
      expected = value & 32'h1FF;
    note($sformatf("%s in the first cycle after rst_n: PSLVERR %0d, %0d wait states", what, result.error, result.waits));
    forget_counts();
    settle_after_reset();
    apb_expect(THRESHOLD_ADDRESS, expected, '1, {"once the registers answer after rst_n, ", what});
  endtask

  // Zeroes the expected CSI below the threshold, as ERASE does in 8K
  task automatic erase_expected_words(input int threshold, output int erased, output int kept_at_threshold);
    erased = 0;
    kept_at_threshold = 0;
    for (int i = 0; i < case_symbols * case_carriers; i++)
      if (int'(dm_words[i][15:8]) < threshold) begin
        if (dm_words[i][15:8] != 8'h0)
          erased++;
        dm_words[i][15:8] = 8'h0;
      end else if (int'(dm_words[i][15:8]) == threshold) begin
        kept_at_threshold++;
      end
  endtask

  task automatic test_erase();
    apb_result_t result;
    logic [31:0] status;
    int normal_waits;
    int erased;
    int kept;
    longint latency_clear;
    longint latency_erase;
    watchdog_cycles = 350_000;

    // Reset value, unlisted bits and strobes
    power_on_reset();
    check_reset_registers("after power-on reset");
    normal_waits = 0;
    repeat (4) begin
      apb_transfer(1'b0, THRESHOLD_ADDRESS, 32'h0, 4'h0, result);
      check_response(result, 1'b0, THRESHOLD_ADDRESS, 1'b0, "timing a read");
      if (result.waits > normal_waits)
        normal_waits = result.waits;
    end
    erase_write_expect(32'hFFFF_FE00, 32'h000, "bits 31:9 set, ERASE clear");
    erase_write_expect(32'hFFFF_FF00, 32'h100, "ERASE with bits 31:9 set");
    erase_write_expect(32'h5A5A_5B3C, 32'h13C, "ERASE and threshold");
    erase_write_expect(32'hA5A5_A4C3, 32'h0C3, "threshold alone");
    apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h100, 4'b0010, result);
    check_response(result, 1'b1, THRESHOLD_ADDRESS, 1'b1, "apb_pstrb 0010");
    apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h1FF, 4'b0011, result);
    check_response(result, 1'b1, THRESHOLD_ADDRESS, 1'b1, "apb_pstrb 0011");
    apb_expect(THRESHOLD_ADDRESS, 32'h0C3, '1, "after writes with partial strobes");
    load_twiddles();
    expect_twiddle_valid(1'b1, "after the table load");

    // 2K, with refused writes in mid-symbol and while stopping
    load_case("erase_2k");
    if (case_threshold[8] !== 1'b1 || case_threshold[7:0] == 8'h0)
      fail($sformatf("erase_2k sets THRESHOLD to %h, which erases nothing", case_threshold));
    erase_write_expect(32'(case_threshold), 32'(case_threshold), "erase_2k while stopped");
    configure(case_mode, case_constellation, case_guard);
    start_canceller("erase_2k");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(case_carriers + case_carriers / 2, 200_000);
        erase_refusals(32'(case_threshold), "while running");
      end
    join
    apb_write(CONTROL_ADDRESS, control_setting, "erase_2k stop");
    erase_refusals(32'(case_threshold), "while stopping");
    apb_read(STATUS_ADDRESS, status, "after refused writes while stopping");
    if (status[STATUS_STOPPED] !== 1'b0)
      fail("the canceller had stopped before the writes, so the refusal while stopping proves nothing");
    wait_status(STATUS_STOPPED, 1'b1, 200_000, "erase_2k stop");
    ready_low_expected = 1'b1;
    if (dm_received != eq_accepted)
      fail($sformatf("STATUS.stopped rose with %0d of %0d words sent (erase_2k)", dm_received, eq_accepted));
    wait_output(pass_words, 100_000);
    end_pass("erase_2k with refused writes");
    check_symbols("after erase_2k");

    // 4K, with the demapper holding words back
    load_case("erase_4k");
    erase_write_expect(32'(case_threshold), 32'(case_threshold), "erase_4k while stopped");
    dm_ready_percent = 70;
    erase_pass("erase_4k with demapper stalls");
    dm_ready_percent = 100;

    // 8K after presetn alone, THRESHOLD not written again
    load_case("erase_8k");
    erase_write_expect(32'(case_threshold), 32'(case_threshold), "erase_8k before presetn");
    configure(case_mode, case_constellation, case_guard);
    #(3.3);
    erase_read_after_presetn(32'(case_threshold), normal_waits, "stopped");
    start_canceller("erase_8k after presetn");
    begin_pass();
    fork
      drive_symbols(0, case_symbols - 1);
      begin
        wait_words_accepted(case_carriers / 2, 100_000);
        erase_refusals(32'(case_threshold), "while running in 8K");
        erase_read_after_presetn(32'(case_threshold), normal_waits, "running in 8K");
      end
    join
    stop_canceller(200_000, "erase_8k after presetn");
    wait_output(pass_words, 100_000);
    end_pass("erase_8k after presetn");
    check_symbols("after erase_8k");

    // ERASE with a threshold of 0 erases nothing
    load_case("qpsk_2k");
    erase_write_expect(32'h100, 32'h100, "ERASE with a threshold of 0");
    erase_pass("qpsk_2k with ERASE and a threshold of 0");
    apb_expect(THRESHOLD_ADDRESS, 32'h100, '1, "after qpsk_2k");

    // 8K threshold of 255, first without ERASE on one symbol of pass_8k, then
    // with it on both, because only the second symbol has words at 255
    load_case("pass_8k");
    case_symbols = 1;
    erase_write_expect(32'h0FF, 32'h0FF, "threshold 255, ERASE clear");
    erase_pass("pass_8k with threshold 255 and ERASE clear");
    latency_clear = first_dm_cycle[0] - first_eq_cycle[0];
    load_case("pass_8k");
    erase_expected_words(255, erased, kept);
    note($sformatf("pass_8k with threshold 255: %0d words erased, %0d at 255 kept", erased, kept));
    if (erased == 0 || kept == 0)
      fail("pass_8k has no word on both sides of a threshold of 255, so the run proves nothing");
    erase_write_expect(32'h1FF, 32'h1FF, "threshold 255 with ERASE");
    erase_pass("pass_8k with threshold 255 and ERASE");
    latency_erase = first_dm_cycle[0] - first_eq_cycle[0];
    if (latency_erase != latency_clear)
      fail($sformatf("8K latency is %0d cycles with ERASE and %0d without", latency_erase, latency_clear));
    if (last_dm_cycle[case_symbols - 1] - first_dm_cycle[0] != pass_words - 1)
      fail($sformatf("8K output with ERASE took %0d cycles for %0d words",
                     last_dm_cycle[case_symbols - 1] - first_dm_cycle[0] + 1, pass_words));

    // rst_n clears both fields, with an access in the first cycle after it
    erase_access_after_rst_n(1'b0, 32'h0, "read of ERASE set before rst_n");
    check_reset_registers("after rst_n");
    erase_write_expect(32'h1FF, 32'h1FF, "before a write after rst_n");
    erase_access_after_rst_n(1'b1, 32'h1A5, "write of ERASE and a threshold");
  endtask
