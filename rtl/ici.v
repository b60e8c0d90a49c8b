// Ottrelite-ICI canceller top level
module ici (
  input  wire        clk,
  input  wire        pclk,
  input  wire        rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        presetn,
  /* verilator lint_on SYNCASYNCNET */

  // Equalizer stream
  input  wire        eq_valid,
  output wire        eq_ready,
  input  wire [61:0] eq_data,

  // Demapper stream
  output wire        dm_valid,
  input  wire        dm_ready,
  output wire [41:0] dm_data,

  // APB4 target
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // Memory BIST
  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail,

  // Scan
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Resets
  wire reset_n;
  wire preset_n;
  wire clk_reset_seen_n;
  wire preset_seen_n;

  ici_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  ici_reset_sync u_pclk_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (preset_n)
  );

  ici_reset_sync u_clk_reset_in_pclk (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (clk_reset_seen_n)
  );

  // presetn is also taken into the clk domain as data
  ici_sync u_preset_in_clk (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (presetn),
    .q       (preset_seen_n)
  );

  // Clock gates
  wire buffers_clock_enable;
  wire derivative_clock_enable;
  wire transform_clock_enable;
  wire subtract_clock_enable;
  wire output_clock_enable;
  wire buffers_clk;
  wire derivative_clk;
  wire transform_clk;
  wire subtract_clk;
  wire output_clk;

  ici_clock_gate u_buffers_gate (
    .clk       (clk),
    .enable    (buffers_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (buffers_clk)
  );

  ici_clock_gate u_derivative_gate (
    .clk       (clk),
    .enable    (derivative_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (derivative_clk)
  );

  ici_clock_gate u_transform_gate (
    .clk       (clk),
    .enable    (transform_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (transform_clk)
  );

  ici_clock_gate u_subtract_gate (
    .clk       (clk),
    .enable    (subtract_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (subtract_clk)
  );

  ici_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Register file and handshake
  wire        request;
  wire        request_write;
  wire [9:0]  request_address;
  wire [31:0] request_data;
  wire        acknowledge;
  wire        response_error;
  wire [31:0] response_data;

  ici_registers u_registers (
    .pclk             (pclk),
    .reset_n          (preset_n),
    .clk_reset_seen_n (clk_reset_seen_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  wire        enable;
  wire [1:0]  mode;
  wire [1:0]  constellation;
  wire [1:0]  guard;
  wire [19:0] idle_limit;
  wire        twiddle_write;
  wire [8:0]  twiddle_index;
  wire [31:0] twiddle_data;
  wire        stopped;
  wire        iteration_running;
  wire [15:0] iteration_cycles;
  wire [15:0] symbols_sent;
  wire [15:0] symbols_cancelled;
  wire        bist_started;
  wire        bist_running;
  wire        bist_refused;
  wire [11:0] bist_result;
  wire        start_written;

  ici_control u_control (
    .clk               (clk),
    .reset_n           (reset_n),
    .preset_seen_n     (preset_seen_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_data     (response_data),
    .enable            (enable),
    .mode              (mode),
    .constellation     (constellation),
    .guard             (guard),
    .idle_limit        (idle_limit),
    .twiddle_write     (twiddle_write),
    .twiddle_index     (twiddle_index),
    .twiddle_data      (twiddle_data),
    .stopped           (stopped),
    .iteration_running (iteration_running),
    .iteration_cycles  (iteration_cycles),
    .symbols_sent      (symbols_sent),
    .symbols_cancelled (symbols_cancelled),
    .bist_started      (bist_started),
    .bist_running      (bist_running),
    .bist_refused      (bist_refused),
    .bist_failed       (|bist_result),
    .bist_result       (bist_result),
    .start_written     (start_written)
  );

  // Memory test
  wire        bist_buffer_enable;
  wire        bist_buffer_men;
  wire        bist_buffer_wen;
  wire        bist_buffer_ren;
  wire [10:0] bist_buffer_address;
  wire        bist_buffer_data;
  wire        bist_buffer_check;
  wire        bist_buffer_expect;
  wire [5:0]  bist_buffer_fail;
  wire        bist_work_enable;
  wire        bist_work_a_men;
  wire        bist_work_a_wen;
  wire        bist_work_a_ren;
  wire [9:0]  bist_work_a_address;
  wire        bist_work_a_data;
  wire        bist_work_a_check;
  wire        bist_work_a_expect;
  wire        bist_work_b_men;
  wire        bist_work_b_wen;
  wire        bist_work_b_ren;
  wire [9:0]  bist_work_b_address;
  wire        bist_work_b_data;
  wire        bist_work_b_check;
  wire        bist_work_b_expect;
  wire [3:0]  bist_work_fail;
  wire        bist_twiddle_enable;
  wire        bist_twiddle_men;
  wire        bist_twiddle_wen;
  wire        bist_twiddle_ren;
  wire [8:0]  bist_twiddle_address;
  wire        bist_twiddle_data;
  wire        bist_twiddle_check;
  wire        bist_twiddle_expect;
  wire [1:0]  bist_twiddle_fail;
  wire        bist_clear;

  // A CONTROL start counts as running from the cycle in which it is written,
  // so that a test edge in that cycle is refused rather than the start lost
  wire test_allowed = stopped && !enable && !start_written;

  ici_mbist u_mbist (
    .clk                  (clk),
    .reset_n              (reset_n),
    .bist_start           (bist_start),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .stopped              (test_allowed),
    .started              (bist_started),
    .running              (bist_running),
    .refused              (bist_refused),
    .result               (bist_result),
    .bist_buffer_enable   (bist_buffer_enable),
    .bist_buffer_men      (bist_buffer_men),
    .bist_buffer_wen      (bist_buffer_wen),
    .bist_buffer_ren      (bist_buffer_ren),
    .bist_buffer_address  (bist_buffer_address),
    .bist_buffer_data     (bist_buffer_data),
    .bist_buffer_check    (bist_buffer_check),
    .bist_buffer_expect   (bist_buffer_expect),
    .bist_buffer_fail     (bist_buffer_fail),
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

  // Sequencer
  wire        mode_4k;
  wire        mode_8k;
  wire [12:0] last_carrier;
  wire        allow_now;
  wire        allow_after;
  wire        port_open;
  wire        port_transfer;
  wire        port_first;
  wire        port_last;
  wire        port_boundary;
  wire        head_valid;
  wire [61:0] head_data;
  wire        head_last;
  wire        take;
  wire        input_empty;
  wire        arrival_write;
  wire [1:0]  arrival_buffer;
  wire [11:0] arrival_carrier;
  wire [1:0]  kept_buffer;
  wire [1:0]  work_buffer;
  wire [1:0]  newest_buffer;
  wire [1:0]  output_buffer;
  wire        derivative_start;
  wire        derivative_busy;
  wire        derivative_reading;
  wire        derivative_done;
  wire        derivative_write;
  wire [10:0] derivative_address;
  wire [31:0] derivative_even;
  wire [31:0] derivative_odd;
  wire        transform_start;
  wire        transform_busy;
  wire        transform_done;
  wire        writeback_start;
  wire        writeback_busy;
  wire        writeback_done;
  wire        writeback_read;
  wire [11:0] writeback_read_carrier;
  wire [31:0] writeback_ici;
  wire        writeback_write;
  wire [11:0] writeback_write_carrier;
  wire [61:0] writeback_write_data;
  wire [61:0] writeback_word;
  wire        output_start;
  wire        output_reading;
  wire        output_read;
  wire [11:0] output_carrier;
  wire        output_read_done;
  wire [61:0] output_word;
  wire        output_stream_take;
  wire        output_empty;

  ici_sequencer u_sequencer (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .enable                  (enable),
    .mode                    (mode),
    .idle_limit              (idle_limit),
    .mode_4k                 (mode_4k),
    .mode_8k                 (mode_8k),
    .last_carrier            (last_carrier),
    .stopped                 (stopped),
    .iteration_running       (iteration_running),
    .iteration_cycles        (iteration_cycles),
    .symbols_sent            (symbols_sent),
    .symbols_cancelled       (symbols_cancelled),
    .allow_now               (allow_now),
    .allow_after             (allow_after),
    .port_ready              (eq_ready),
    .port_open               (port_open),
    .port_transfer           (port_transfer),
    .port_first              (port_first),
    .port_last               (port_last),
    .port_boundary           (port_boundary),
    .head_valid              (head_valid),
    .head_last               (head_last),
    .input_empty             (input_empty),
    .take                    (take),
    .arrival_write           (arrival_write),
    .arrival_buffer          (arrival_buffer),
    .arrival_carrier         (arrival_carrier),
    .kept_buffer             (kept_buffer),
    .work_buffer             (work_buffer),
    .newest_buffer           (newest_buffer),
    .output_buffer           (output_buffer),
    .derivative_start        (derivative_start),
    .derivative_busy         (derivative_busy),
    .derivative_reading      (derivative_reading),
    .derivative_done         (derivative_done),
    .derivative_write        (derivative_write),
    .transform_start         (transform_start),
    .transform_busy          (transform_busy),
    .transform_done          (transform_done),
    .writeback_start         (writeback_start),
    .writeback_busy          (writeback_busy),
    .writeback_read          (writeback_read),
    .writeback_done          (writeback_done),
    .output_start            (output_start),
    .output_reading          (output_reading),
    .output_read_done        (output_read_done),
    .output_empty            (output_empty),
    .output_stream_take      (output_stream_take),
    .twiddle_write           (twiddle_write),
    .bist_running            (bist_running),
    .bist_clear              (bist_clear),
    .buffers_clock_enable    (buffers_clock_enable),
    .derivative_clock_enable (derivative_clock_enable),
    .transform_clock_enable  (transform_clock_enable),
    .subtract_clock_enable   (subtract_clock_enable),
    .output_clock_enable     (output_clock_enable)
  );

  // Equalizer input
  ici_eq_in u_eq_in (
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
    .empty         (input_empty)
  );

  // Buffer manager
  wire        derivative_read_even;
  wire        derivative_read_odd;
  wire [10:0] derivative_read_address;
  wire [21:0] kept_even_channel;
  wire [21:0] kept_odd_channel;
  wire [21:0] newest_even_channel;
  wire [21:0] newest_odd_channel;
  wire [7:0]  work_even_tag;
  wire [7:0]  work_odd_tag;

  ici_buffers u_buffers (
    .clk                     (buffers_clk),
    .reset_n                 (reset_n),
    .arrival_write           (arrival_write),
    .arrival_buffer          (arrival_buffer),
    .arrival_carrier         (arrival_carrier),
    .arrival_data            (head_data),
    .kept_buffer             (kept_buffer),
    .work_buffer             (work_buffer),
    .newest_buffer           (newest_buffer),
    .derivative_read_even    (derivative_read_even),
    .derivative_read_odd     (derivative_read_odd),
    .derivative_address      (derivative_read_address),
    .kept_even_channel       (kept_even_channel),
    .kept_odd_channel        (kept_odd_channel),
    .newest_even_channel     (newest_even_channel),
    .newest_odd_channel      (newest_odd_channel),
    .work_even_tag           (work_even_tag),
    .work_odd_tag            (work_odd_tag),
    .writeback_read          (writeback_read),
    .writeback_read_carrier  (writeback_read_carrier),
    .writeback_write         (writeback_write),
    .writeback_write_carrier (writeback_write_carrier),
    .writeback_write_data    (writeback_write_data),
    .writeback_word          (writeback_word),
    .output_read             (output_read),
    .output_buffer           (output_buffer),
    .output_carrier          (output_carrier),
    .output_word             (output_word),
    .bist_buffer_enable      (bist_buffer_enable),
    .bist_buffer_men         (bist_buffer_men),
    .bist_buffer_wen         (bist_buffer_wen),
    .bist_buffer_ren         (bist_buffer_ren),
    .bist_buffer_address     (bist_buffer_address),
    .bist_buffer_data        (bist_buffer_data),
    .bist_buffer_check       (bist_buffer_check),
    .bist_buffer_expect      (bist_buffer_expect),
    .bist_clear              (bist_clear),
    .bist_buffer_fail        (bist_buffer_fail)
  );

  // Derivative unit
  ici_derivative u_derivative (
    .clk                 (derivative_clk),
    .reset_n             (reset_n),
    .mode_4k             (mode_4k),
    .constellation       (constellation),
    .last_pair           (last_carrier[11:1]),
    .start               (derivative_start),
    .busy                (derivative_busy),
    .reading             (derivative_reading),
    .done                (derivative_done),
    .read_even           (derivative_read_even),
    .read_odd            (derivative_read_odd),
    .read_address        (derivative_read_address),
    .kept_even_channel   (kept_even_channel),
    .kept_odd_channel    (kept_odd_channel),
    .newest_even_channel (newest_even_channel),
    .newest_odd_channel  (newest_odd_channel),
    .work_even_tag       (work_even_tag),
    .work_odd_tag        (work_odd_tag),
    .derivative_write    (derivative_write),
    .derivative_address  (derivative_address),
    .derivative_even     (derivative_even),
    .derivative_odd      (derivative_odd)
  );

  // Transform engine
  ici_transform u_transform (
    .clk                  (transform_clk),
    .reset_n              (reset_n),
    .mode_4k              (mode_4k),
    .guard                (guard),
    .start                (transform_start),
    .busy                 (transform_busy),
    .done                 (transform_done),
    .derivative_write     (derivative_write),
    .derivative_address   (derivative_address),
    .derivative_even      (derivative_even),
    .derivative_odd       (derivative_odd),
    .writeback_read       (writeback_read),
    .writeback_bin        (writeback_read_carrier),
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

  // Subtract-and-decide
  ici_subtract u_subtract (
    .clk           (subtract_clk),
    .reset_n       (reset_n),
    .mode_4k       (mode_4k),
    .constellation (constellation),
    .last_carrier  (last_carrier[11:0]),
    .start         (writeback_start),
    .busy          (writeback_busy),
    .done          (writeback_done),
    .read          (writeback_read),
    .read_carrier  (writeback_read_carrier),
    .word          (writeback_word),
    .ici           (writeback_ici),
    .write         (writeback_write),
    .write_carrier (writeback_write_carrier),
    .write_data    (writeback_write_data)
  );

  // Output stage
  ici_output u_output (
    .clk          (output_clk),
    .reset_n      (reset_n),
    .mode_8k      (mode_8k),
    .last_carrier (last_carrier[11:0]),
    .start        (output_start),
    .hold         (derivative_reading),
    .reading      (output_reading),
    .read         (output_read),
    .read_carrier (output_carrier),
    .read_done    (output_read_done),
    .buffer_word  (output_word),
    .stream_valid (head_valid),
    .stream_data  (head_data),
    .stream_take  (output_stream_take),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_data      (dm_data),
    .empty        (output_empty)
  );

  // The scan chains are stitched after placement, which drives scan_out
  assign scan_out = 8'd0;
  wire unused_scan = &scan_in;

endmodule
