// Clock-domain registers and the clk half of the register handshake
//
// A rising edge of the synchronized request performs one register access
// with the payload from the pclk half, stores the answer and raises the
// acknowledge, which falls again with the request. The registers and their
// refusal rules are decoded here, so a new clk-domain register needs only a
// decode line and its flops. While presetn is seen low the handshake half is
// cleared and the registers keep their values.
module ici_control (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        preset_seen_n,

  // Handshake from the pclk half
  input  wire        request,
  input  wire        request_write,
  input  wire [9:0]  request_address,
  input  wire [31:0] request_data,
  output wire        acknowledge,
  output wire        response_error,
  output wire [31:0] response_data,

  // Configuration
  output wire        enable,
  output wire [1:0]  mode,
  output wire [1:0]  constellation,
  output wire [1:0]  guard,
  output wire [19:0] idle_limit,

  // Twiddle load
  output wire        twiddle_write,
  output wire [8:0]  twiddle_index,
  output wire [31:0] twiddle_data,

  // Status from the sequencer
  input  wire        stopped,
  input  wire        iteration_running,
  input  wire [15:0] iteration_cycles,
  input  wire [15:0] symbols_sent,
  input  wire [15:0] symbols_cancelled,

  // Status from the memory test
  input  wire        bist_started,
  input  wire        bist_running,
  input  wire        bist_refused,
  input  wire        bist_failed,
  input  wire [11:0] bist_result,

  // Start being written, for the memory test
  output wire        start_written
);

  localparam [9:0] CONTROL_WORD = 10'h001;
  localparam [9:0] IDLE_LIMIT_WORD = 10'h002;
  localparam [9:0] STATUS_WORD = 10'h003;
  localparam [9:0] ITERATION_WORD = 10'h004;
  localparam [9:0] SYMBOLS_WORD = 10'h005;
  localparam [9:0] BIST_RESULT_WORD = 10'h006;

  localparam [1:0] MODE_8K = 2'd2;
  localparam [19:0] IDLE_LIMIT_RESET = 20'h20000;

  // Request edge
  wire request_seen;
  reg  request_held;
  reg  acknowledge_q;

  ici_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_seen)
  );

  wire access = request_seen & ~request_held & preset_seen_n;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_held <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (!preset_seen_n) begin
      request_held <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_held <= request_seen;
      if (access) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Registers
  reg        enable_q;
  reg [1:0]  mode_q;
  reg [1:0]  constellation_q;
  reg [1:0]  guard_q;
  reg [19:0] idle_limit_q;
  reg [9:0]  twiddle_count_q;

  wire twiddle_valid = twiddle_count_q[9];

  // Address decode
  wire select_control = request_address == CONTROL_WORD;
  wire select_idle_limit = request_address == IDLE_LIMIT_WORD;
  wire select_status = request_address == STATUS_WORD;
  wire select_iteration = request_address == ITERATION_WORD;
  wire select_symbols = request_address == SYMBOLS_WORD;
  wire select_bist_result = request_address == BIST_RESULT_WORD;
  wire select_twiddle = request_address[9];

  // CONTROL rules. The canceller counts as stopped only with enable clear,
  // so that the cycles between setting enable and the sequencer leaving its
  // stopped state are treated as running.
  wire       halted = stopped & ~enable_q;
  wire       new_enable = request_data[0];
  wire [1:0] new_mode = request_data[2:1];
  wire [1:0] new_constellation = request_data[4:3];
  wire [1:0] new_guard = request_data[6:5];
  wire       fields_legal = (new_mode != 2'd3) & (new_constellation != 2'd3);
  wire       fields_kept = {new_guard, new_constellation, new_mode} == {guard_q, constellation_q, mode_q};
  wire       start_allowed = (twiddle_valid | (new_mode == MODE_8K)) & ~bist_running;
  wire       control_allowed = fields_legal
                             & (halted ? (~new_enable | start_allowed)
                                       : (fields_kept & (~new_enable | enable_q)));

  wire       twiddle_allowed = halted & ~bist_running;

  // Answer
  reg        error_next;
  reg [31:0] data_next;

  always @(*) begin
    error_next = 1'b0;
    data_next = 32'd0;
    if (request_write) begin
      if (select_control) begin
        error_next = ~control_allowed;
      end else if (select_twiddle) begin
        error_next = ~twiddle_allowed;
      end else if (!select_idle_limit) begin
        error_next = 1'b1;
      end
    end else if (select_control) begin
      data_next[6:0] = {guard_q, constellation_q, mode_q, enable_q};
    end else if (select_idle_limit) begin
      data_next[19:0] = idle_limit_q;
    end else if (select_status) begin
      data_next[6:0] = {iteration_running, bist_failed, bist_refused, bist_running,
                        twiddle_valid, stopped, enable_q};
    end else if (select_iteration) begin
      data_next[15:0] = iteration_cycles;
    end else if (select_symbols) begin
      data_next = {symbols_cancelled, symbols_sent};
    end else if (select_bist_result) begin
      data_next[11:0] = bist_result;
    end else begin
      error_next = 1'b1;
    end
  end

  // The answer has no reset, so that one already acknowledged stays intact
  // when rst_n falls while the pclk half is still taking it.
  reg        error_q;
  reg [31:0] data_q;

  always @(posedge clk) begin
    if (access) begin
      error_q <= error_next;
      data_q <= data_next;
    end
  end

  // Register writes
  wire write_control = access & request_write & select_control & control_allowed;
  wire write_idle_limit = access & request_write & select_idle_limit;
  wire write_twiddle = access & request_write & select_twiddle & twiddle_allowed;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      mode_q <= 2'd0;
      constellation_q <= 2'd0;
      guard_q <= 2'd0;
    end else begin
      if (write_control) begin
        enable_q <= new_enable;
        mode_q <= new_mode;
        constellation_q <= new_constellation;
        guard_q <= new_guard;
      end
      // A test start also clears enable. The memory test accepts an edge only
      // with enable clear and no start written in that cycle, so this never
      // withdraws a start that has been answered.
      if (bist_started) begin
        enable_q <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_limit_q <= IDLE_LIMIT_RESET;
    end else if (write_idle_limit) begin
      idle_limit_q <= request_data[19:0];
    end
  end

  // Twiddle load. The count is the number of words written in order since
  // word 0, and reaches 512 when the tables are complete.
  reg        twiddle_write_q;
  reg [8:0]  twiddle_index_q;
  reg [31:0] twiddle_data_q;

  wire [8:0] index = request_address[8:0];
  wire       in_order = (twiddle_count_q != 10'd0) & (twiddle_count_q[8:0] == index);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      twiddle_write_q <= 1'b0;
      twiddle_index_q <= 9'd0;
      twiddle_data_q <= 32'd0;
      twiddle_count_q <= 10'd0;
    end else begin
      twiddle_write_q <= write_twiddle;
      if (write_twiddle) begin
        twiddle_index_q <= index;
        twiddle_data_q <= request_data;
        if (index == 9'd0) begin
          twiddle_count_q <= 10'd1;
        end else if (in_order) begin
          twiddle_count_q <= twiddle_count_q + 10'd1;
        end else begin
          twiddle_count_q <= 10'd0;
        end
      end
      if (bist_started) begin
        twiddle_count_q <= 10'd0;
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_error = error_q;
  assign response_data = data_q;

  // The sequencer never sees enable while a memory test runs.
  assign enable = enable_q & ~bist_running;
  assign mode = mode_q;
  assign constellation = constellation_q;
  assign guard = guard_q;
  assign idle_limit = idle_limit_q;

  assign twiddle_write = twiddle_write_q;
  assign twiddle_index = twiddle_index_q;
  assign twiddle_data = twiddle_data_q;

  assign start_written = write_control & new_enable;

endmodule
