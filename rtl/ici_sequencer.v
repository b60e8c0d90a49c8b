// Sequencer: buffer states, symbol framing and the passes of each iteration.
// Symbol s goes to buffer s mod 3. Each buffer records whether its symbol is
// first, held, to be cancelled, ready to send and sent, and whether a later
// derivative pass still needs it as symbol n-1 (pinned). A buffer is free once
// its symbol is sent and no longer pinned. The arrival of symbol n+1 decides
// that symbol n is cancelled, and the idle limit or a stop sends the held
// symbol as it came.
module ici_sequencer (
  input  wire        clk,
  input  wire        reset_n,

  // Configuration
  input  wire        enable,
  input  wire [1:0]  mode,
  input  wire [19:0] idle_limit,
  output wire        mode_4k,
  output wire        mode_8k,
  output wire [12:0] last_carrier,

  // Status
  output wire        stopped,
  output wire        iteration_running,
  output wire [15:0] iteration_cycles,
  output wire [15:0] symbols_sent,
  output wire [15:0] symbols_cancelled,

  // Equalizer input
  output wire        allow_now,
  output wire        allow_after,
  input  wire        port_ready,
  input  wire        port_open,
  input  wire        port_transfer,
  input  wire        port_first,
  input  wire        port_last,
  input  wire        port_boundary,
  input  wire        head_valid,
  input  wire        head_last,
  input  wire        input_empty,
  output wire        take,

  // Arrival writes
  output wire        arrival_write,
  output wire [1:0]  arrival_buffer,
  output wire [11:0] arrival_carrier,

  // Buffer roles
  output wire [1:0]  kept_buffer,
  output wire [1:0]  work_buffer,
  output wire [1:0]  newest_buffer,
  output wire [1:0]  output_buffer,

  // Passes
  output wire        derivative_start,
  input  wire        derivative_busy,
  input  wire        derivative_reading,
  input  wire        derivative_done,
  input  wire        derivative_write,
  output wire        transform_start,
  input  wire        transform_busy,
  input  wire        transform_done,
  output wire        writeback_start,
  input  wire        writeback_busy,
  input  wire        writeback_read,
  input  wire        writeback_done,

  // Output stage
  output wire        output_start,
  input  wire        output_reading,
  input  wire        output_read_done,
  input  wire        output_empty,
  input  wire        output_stream_take,

  // Other clock gate sources
  input  wire        twiddle_write,
  input  wire        bist_running,
  input  wire        bist_clear,

  // Clock gate enables
  output wire        buffers_clock_enable,
  output wire        derivative_clock_enable,
  output wire        transform_clock_enable,
  output wire        subtract_clock_enable,
  output wire        output_clock_enable
);

  function [1:0] next_buffer;
    input [1:0] buffer;
    begin
      next_buffer = (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
    end
  endfunction

  function [1:0] previous_buffer;
    input [1:0] buffer;
    begin
      previous_buffer = (buffer == 2'd0) ? 2'd2 : buffer - 2'd1;
    end
  endfunction

  // Buffer flag of a 2-bit buffer index, which never reaches 3
  function bit_of;
    input [2:0] flags;
    input [1:0] buffer;
    begin
      bit_of = (buffer == 2'd2) ? flags[2] : ((buffer == 2'd1) ? flags[1] : flags[0]);
    end
  endfunction

  // Mode
  assign mode_4k = mode == 2'd1;
  assign mode_8k = mode == 2'd2;
  assign last_carrier = mode_8k ? 13'd6816 : (mode_4k ? 13'd3408 : 13'd1704);

  // Buffer states
  reg [2:0] occupied;
  reg [2:0] arrived;
  reg [2:0] first;
  reg [2:0] decided;
  reg [2:0] cancel;
  reg [2:0] pending;
  reg [2:0] ready_send;
  reg [2:0] sent;
  reg [2:0] pinned;

  reg [1:0] port_buffer;
  reg [1:0] write_buffer;
  reg [1:0] send_buffer;
  reg [1:0] iteration_buffer;
  reg [11:0] write_carrier;
  reg       next_first;
  reg       sending;

  // Neighbouring buffers
  wire [1:0] port_next = next_buffer(port_buffer);
  wire [1:0] write_next = next_buffer(write_buffer);
  wire [1:0] write_previous = previous_buffer(write_buffer);
  wire [1:0] send_next = next_buffer(send_buffer);
  wire [1:0] iteration_previous = previous_buffer(iteration_buffer);
  wire [1:0] iteration_next = next_buffer(iteration_buffer);

  // Input framing. The port events come one cycle after the transfer, so in the
  // cycle after a last carrier the next symbol's buffer is already port_next.
  wire buffered = !mode_8k;
  wire [1:0] port_current = (buffered && port_last) ? port_next : port_buffer;
  assign allow_now = enable && (mode_8k || !bit_of(occupied, port_current));
  assign allow_after = enable && (mode_8k || !bit_of(occupied, port_next));

  // Arrival writes stop while the derivative pass reads every macro
  wire arrival_take = buffered && head_valid && !derivative_reading;
  wire arrival_done = arrival_take && head_last;
  assign take = mode_8k ? output_stream_take : arrival_take;
  assign arrival_write = arrival_take;
  assign arrival_buffer = write_buffer;
  assign arrival_carrier = write_carrier;

  // Idle count, cycles in which the input is open and the equalizer sends nothing.
  // Cycles with eq_ready low are not counted, so a wait for a free buffer never
  // releases a held symbol.
  reg  [19:0] idle_count;
  reg         idle_expired;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= 20'd0;
      idle_expired <= 1'b0;
    end else begin
      if (port_transfer) begin
        idle_count <= 20'd0;
      end else if (port_ready && (idle_count != 20'hfffff)) begin
        idle_count <= idle_count + 20'd1;
      end
      idle_expired <= !port_transfer && (idle_count >= idle_limit);
    end
  end

  // Release of the newest symbol at a quiet boundary, for the idle limit or a stop
  wire [1:0] newest_arrived = write_previous;
  wire [1:0] newest_previous = previous_buffer(write_previous);
  wire release_symbol = buffered && port_boundary && input_empty && (idle_expired || (!enable && !port_open));

  // Iteration passes
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DERIVATIVE = 2'd1;
  localparam [1:0] TRANSFORM = 2'd2;
  localparam [1:0] WRITEBACK = 2'd3;

  reg [1:0] state;
  wire start_iteration = (state == IDLE) && (pending != 3'd0);
  wire [1:0] pending_buffer = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
  wire derivative_finished = (state == DERIVATIVE) && derivative_done;
  wire transform_finished = (state == TRANSFORM) && transform_done;
  wire iteration_finished = (state == WRITEBACK) && writeback_done;

  assign derivative_start = start_iteration;
  assign transform_start = derivative_finished;
  assign writeback_start = transform_finished;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      iteration_buffer <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_iteration) begin
            state <= DERIVATIVE;
            iteration_buffer <= pending_buffer;
          end
        end
        DERIVATIVE: begin
          if (derivative_done) begin
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (transform_done) begin
            state <= WRITEBACK;
          end
        end
        default: begin
          if (writeback_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign work_buffer = iteration_buffer;
  assign kept_buffer = iteration_previous;
  assign newest_buffer = iteration_next;

  // Sending, in arrival order
  wire start_send = buffered && !sending && bit_of(occupied, send_buffer) && bit_of(ready_send, send_buffer) && !bit_of(sent, send_buffer);
  assign output_start = start_send;
  assign output_buffer = send_buffer;

  // Free once sent and no longer needed as symbol n-1
  wire [2:0] freed = occupied & arrived & sent & ~pinned;

  // Buffer state updates
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= 3'd0;
      arrived <= 3'd0;
      first <= 3'd0;
      decided <= 3'd0;
      cancel <= 3'd0;
      pending <= 3'd0;
      ready_send <= 3'd0;
      sent <= 3'd0;
      pinned <= 3'd0;
      next_first <= 1'b1;
    end else begin
      occupied <= occupied & ~freed;
      arrived <= arrived & ~freed;
      decided <= decided & ~freed;
      cancel <= cancel & ~freed;
      ready_send <= ready_send & ~freed;
      sent <= sent & ~freed;

      // First carrier of a symbol at the port
      if (buffered && port_first) begin
        occupied[port_buffer] <= 1'b1;
        first[port_buffer] <= next_first;
      end
      if (buffered && port_first) begin
        next_first <= 1'b0;
      end

      // Last carrier written
      if (arrival_done) begin
        arrived[write_buffer] <= 1'b1;
        pinned[write_buffer] <= 1'b1;
        if (bit_of(first, write_buffer)) begin
          decided[write_buffer] <= 1'b1;
          ready_send[write_buffer] <= 1'b1;
        end
        if (!bit_of(first, write_buffer) && !bit_of(decided, write_previous)) begin
          decided[write_previous] <= 1'b1;
          cancel[write_previous] <= 1'b1;
          pending[write_previous] <= 1'b1;
        end
      end

      // Idle limit or stop
      if (release_symbol) begin
        next_first <= 1'b1;
        if (bit_of(occupied, newest_arrived) && bit_of(arrived, newest_arrived)) begin
          pinned[newest_arrived] <= 1'b0;
          pinned[newest_previous] <= 1'b0;
          if (!bit_of(decided, newest_arrived)) begin
            decided[newest_arrived] <= 1'b1;
            ready_send[newest_arrived] <= 1'b1;
          end
        end
      end

      // Iteration
      if (start_iteration) begin
        pending[pending_buffer] <= 1'b0;
      end
      if (derivative_finished) begin
        pinned[kept_buffer] <= 1'b0;
      end
      if (iteration_finished) begin
        ready_send[iteration_buffer] <= 1'b1;
      end

      // Sent
      if (output_read_done) begin
        sent[send_buffer] <= 1'b1;
      end
    end
  end

  // Pointers
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_buffer <= 2'd0;
      write_buffer <= 2'd0;
      write_carrier <= 12'd0;
      send_buffer <= 2'd0;
      sending <= 1'b0;
    end else begin
      if (buffered && port_last) begin
        port_buffer <= port_next;
      end
      if (arrival_take) begin
        if (head_last) begin
          write_buffer <= write_next;
          write_carrier <= 12'd0;
        end else begin
          write_carrier <= write_carrier + 12'd1;
        end
      end
      if (start_send) begin
        sending <= 1'b1;
      end else if (output_read_done) begin
        sending <= 1'b0;
        send_buffer <= send_next;
      end
    end
  end

  // Iteration length, from the first derivative read to the last write-back write
  reg [15:0] iteration_count;
  reg [15:0] iteration_length;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      iteration_count <= 16'd0;
      iteration_length <= 16'd0;
    end else begin
      if (start_iteration) begin
        iteration_count <= 16'd0;
      end else if (iteration_count != 16'hffff) begin
        iteration_count <= iteration_count + 16'd1;
      end
      if (iteration_finished) begin
        iteration_length <= iteration_count + 16'd1;
      end
    end
  end

  // Symbol counters
  reg [15:0] sent_count;
  reg [15:0] cancelled_count;
  wire stream_symbol_sent = mode_8k && output_stream_take && head_last;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sent_count <= 16'd0;
      cancelled_count <= 16'd0;
    end else begin
      if (output_read_done || stream_symbol_sent) begin
        sent_count <= sent_count + 16'd1;
      end
      if (output_read_done && bit_of(cancel, send_buffer)) begin
        cancelled_count <= cancelled_count + 16'd1;
      end
    end
  end

  // Stopped: input closed at a boundary, every symbol sent, FIFO empty
  reg stopped_flag;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stopped_flag <= 1'b1;
    end else begin
      stopped_flag <= !enable && !port_open && port_boundary && input_empty && (occupied == 3'd0) && (state == IDLE) && !sending && output_empty;
    end
  end

  // Clock gate enables, each held seven cycles after its last activity to drain the pipelines
  wire buffers_activity = arrival_take || derivative_busy || writeback_busy || output_reading || bist_running || bist_clear;
  wire derivative_activity = derivative_start || derivative_busy;
  wire transform_activity = transform_start || transform_busy || derivative_write || writeback_read || twiddle_write || bist_running || bist_clear;
  wire subtract_activity = writeback_start || writeback_busy;
  wire output_activity = output_start || output_reading || !output_empty || (mode_8k && head_valid);

  reg [2:0] buffers_drain;
  reg [2:0] derivative_drain;
  reg [2:0] transform_drain;
  reg [2:0] subtract_drain;
  reg [2:0] output_drain;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffers_drain <= 3'd0;
      derivative_drain <= 3'd0;
      transform_drain <= 3'd0;
      subtract_drain <= 3'd0;
      output_drain <= 3'd0;
    end else begin
      buffers_drain <= buffers_activity ? 3'd7 : buffers_drain - {2'd0, buffers_drain != 3'd0};
      derivative_drain <= derivative_activity ? 3'd7 : derivative_drain - {2'd0, derivative_drain != 3'd0};
      transform_drain <= transform_activity ? 3'd7 : transform_drain - {2'd0, transform_drain != 3'd0};
      subtract_drain <= subtract_activity ? 3'd7 : subtract_drain - {2'd0, subtract_drain != 3'd0};
      output_drain <= output_activity ? 3'd7 : output_drain - {2'd0, output_drain != 3'd0};
    end
  end

  assign buffers_clock_enable = buffers_activity || (buffers_drain != 3'd0);
  assign derivative_clock_enable = derivative_activity || (derivative_drain != 3'd0);
  assign transform_clock_enable = transform_activity || (transform_drain != 3'd0);
  assign subtract_clock_enable = subtract_activity || (subtract_drain != 3'd0);
  assign output_clock_enable = output_activity || (output_drain != 3'd0);

  assign stopped = stopped_flag;
  assign iteration_running = state != IDLE;
  assign iteration_cycles = iteration_length;
  assign symbols_sent = sent_count;
  assign symbols_cancelled = cancelled_count;

endmodule
