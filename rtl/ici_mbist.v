// March C- memory test of the twelve macros
//
// A rising edge of bist_start while the canceller is stopped starts the six
// buffer macros, the work RAM (port A, then port B) and the twiddle tables
// together, and the test ends after 20,480 cycles and the compare pipeline.
// The units compare in their capture flops and keep sticky fail bits, which
// are taken into the result once the last compare is made.
module ici_mbist (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail,

  input  wire        stopped,
  output wire        started,
  output wire        running,
  output wire        refused,
  output wire [11:0] result,

  // Symbol buffers, six 2048x64 macros together
  output wire        bist_buffer_enable,
  output wire        bist_buffer_men,
  output wire        bist_buffer_wen,
  output wire        bist_buffer_ren,
  output wire [10:0] bist_buffer_address,
  output wire        bist_buffer_data,
  output wire        bist_buffer_check,
  output wire        bist_buffer_expect,
  input  wire [5:0]  bist_buffer_fail,

  // Work RAM, four two-port macros, port A then port B
  output wire        bist_work_enable,
  output wire        bist_work_a_men,
  output wire        bist_work_a_wen,
  output wire        bist_work_a_ren,
  output wire [9:0]  bist_work_a_address,
  output wire        bist_work_a_data,
  output wire        bist_work_a_check,
  output wire        bist_work_a_expect,
  output wire        bist_work_b_men,
  output wire        bist_work_b_wen,
  output wire        bist_work_b_ren,
  output wire [9:0]  bist_work_b_address,
  output wire        bist_work_b_data,
  output wire        bist_work_b_check,
  output wire        bist_work_b_expect,
  input  wire [3:0]  bist_work_fail,

  // Twiddle tables
  output wire        bist_twiddle_enable,
  output wire        bist_twiddle_men,
  output wire        bist_twiddle_wen,
  output wire        bist_twiddle_ren,
  output wire [8:0]  bist_twiddle_address,
  output wire        bist_twiddle_data,
  output wire        bist_twiddle_check,
  output wire        bist_twiddle_expect,
  input  wire [1:0]  bist_twiddle_fail,

  output wire        bist_clear
);

  // Start edge and refusal. A test starts only while the canceller is stopped
  // and no test runs; any other rising edge is refused and ends a running
  // test. The start flop resets to 0, so bist_start high when the reset ends
  // counts as a rising edge.
  reg start_q;
  reg running_q;
  reg started_q;
  reg refused_q;
  reg done_q;
  reg fail_q;
  reg [11:0] result_q;

  wire buffer_busy;
  wire work_busy;
  wire twiddle_busy;

  wire start_edge = bist_start & ~start_q;
  wire accept = start_edge & stopped & ~running_q;
  wire refuse = start_edge & ~accept;
  wire finished = running_q & ~buffer_busy & ~work_busy & ~twiddle_busy;

  wire [11:0] fails = {bist_twiddle_fail, bist_work_fail, bist_buffer_fail};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      running_q <= 1'b0;
      started_q <= 1'b0;
      refused_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      result_q <= 12'd0;
    end else begin
      start_q <= bist_start;
      started_q <= accept;

      if (accept) begin
        running_q <= 1'b1;
        refused_q <= 1'b0;
        done_q <= 1'b0;
        fail_q <= 1'b0;
        result_q <= 12'd0;
      end else if (refuse) begin
        running_q <= 1'b0;
        refused_q <= 1'b1;
        done_q <= 1'b1;
        fail_q <= 1'b1;
      end else if (finished) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
        fail_q <= |fails;
      end

      // The result is taken once, after the last compare, and read from here.
      if (finished) begin
        result_q <= fails;
      end
    end
  end

  // Symbol buffers
  ici_mbist_march #(
    .ADDRESS_WIDTH (11),
    .PORTS         (1)
  ) u_buffer_march (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (accept),
    .abort    (refuse),
    .enable   (buffer_busy),
    .men      (bist_buffer_men),
    .wen      (bist_buffer_wen),
    .ren      (bist_buffer_ren),
    .address  (bist_buffer_address),
    .data     (bist_buffer_data),
    .check    (bist_buffer_check),
    .expected (bist_buffer_expect)
  );

  // Work RAM, port A then port B
  wire [1:0] work_men;
  wire       work_wen;
  wire       work_ren;
  wire [9:0] work_address;
  wire       work_data;
  wire [1:0] work_check;
  wire       work_expect;

  ici_mbist_march #(
    .ADDRESS_WIDTH (10),
    .PORTS         (2)
  ) u_work_march (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (accept),
    .abort    (refuse),
    .enable   (work_busy),
    .men      (work_men),
    .wen      (work_wen),
    .ren      (work_ren),
    .address  (work_address),
    .data     (work_data),
    .check    (work_check),
    .expected (work_expect)
  );

  assign bist_work_a_men = work_men[0];
  assign bist_work_a_wen = work_wen;
  assign bist_work_a_ren = work_ren;
  assign bist_work_a_address = work_address;
  assign bist_work_a_data = work_data;
  assign bist_work_a_check = work_check[0];
  assign bist_work_a_expect = work_expect;
  assign bist_work_b_men = work_men[1];
  assign bist_work_b_wen = work_wen;
  assign bist_work_b_ren = work_ren;
  assign bist_work_b_address = work_address;
  assign bist_work_b_data = work_data;
  assign bist_work_b_check = work_check[1];
  assign bist_work_b_expect = work_expect;

  // Twiddle tables
  ici_mbist_march #(
    .ADDRESS_WIDTH (9),
    .PORTS         (1)
  ) u_twiddle_march (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (accept),
    .abort    (refuse),
    .enable   (twiddle_busy),
    .men      (bist_twiddle_men),
    .wen      (bist_twiddle_wen),
    .ren      (bist_twiddle_ren),
    .address  (bist_twiddle_address),
    .data     (bist_twiddle_data),
    .check    (bist_twiddle_check),
    .expected (bist_twiddle_expect)
  );

  assign bist_buffer_enable = buffer_busy;
  assign bist_work_enable = work_busy;
  assign bist_twiddle_enable = twiddle_busy;

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign started = started_q;
  assign running = running_q;
  assign refused = refused_q;
  assign result = result_q;
  assign bist_clear = started_q;

endmodule
