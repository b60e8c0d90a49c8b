// APB4 target and the pclk half of the register handshake
//
// ID is answered here. Every other access is sent to the clk half as a
// level request with its address and data, and the answer is returned once
// the synchronized acknowledge rises. An access that cannot be sent (bad
// strobes, or the clk domain in reset) is answered at once with PSLVERR, and
// one that is waiting when the clk domain enters reset ends with PSLVERR.
module ici_registers (
  input  wire        pclk,
  input  wire        reset_n,
  input  wire        clk_reset_seen_n,

  input  wire        apb_psel,
  // A transfer is taken up from apb_psel alone, so apb_penable is not
  // needed, and neither are the protection bits or the byte offset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // Handshake to the clk half
  output wire        request,
  output wire        request_write,
  output wire [9:0]  request_address,
  output wire [31:0] request_data,
  input  wire        acknowledge,
  input  wire        response_error,
  input  wire [31:0] response_data
);

  localparam [31:0] IDENTIFIER = 32'h49434901;

  // Synchronizers
  wire acknowledge_seen;
  wire clk_running;

  ici_sync u_acknowledge_sync (
    .clk     (pclk),
    .reset_n (reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // clk_reset_seen_n falls asynchronously with rst_n, so we synchronize it
  // once more before the state machine reads it. The synchronizer has no
  // reset, so it is valid again as soon as presetn ends.
  ici_sync u_clk_reset_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (clk_reset_seen_n),
    .q       (clk_running)
  );

  // Access decode
  reg        request_q;
  reg        waiting_q;
  reg        ready_q;
  reg        error_q;
  reg [31:0] read_data_q;

  wire       busy = request_q | waiting_q | ready_q;
  wire       begin_access = apb_psel & ~busy;
  wire       identifier = apb_paddr[11:2] == 10'd0;
  wire       identifier_read = identifier & ~apb_pwrite;
  wire       strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);
  wire       answer_now = identifier | strobe_error | ~clk_running;

  // A new request waits until the acknowledge of the last one has fallen.
  wire       hold_access = begin_access & ~answer_now & acknowledge_seen;
  wire       launch = ~acknowledge_seen & clk_running
                    & (begin_access & ~answer_now | waiting_q);

  wire       finish_now = begin_access & answer_now;
  wire       finish_waiting = waiting_q & ~clk_running;
  wire       finish_handshake = request_q & (acknowledge_seen | ~clk_running);

  // Answer
  always @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      waiting_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= 32'd0;
    end else begin
      ready_q <= finish_now | finish_waiting | finish_handshake;
      error_q <= 1'b0;

      if (hold_access) begin
        waiting_q <= 1'b1;
      end else if (launch | finish_waiting) begin
        waiting_q <= 1'b0;
      end

      if (launch) begin
        request_q <= 1'b1;
      end else if (finish_handshake) begin
        request_q <= 1'b0;
      end

      if (finish_now) begin
        error_q <= ~identifier_read;
        read_data_q <= identifier_read ? IDENTIFIER : 32'd0;
      end else if (finish_waiting) begin
        error_q <= 1'b1;
        read_data_q <= 32'd0;
      end else if (finish_handshake) begin
        error_q <= ~clk_running | response_error;
        read_data_q <= clk_running ? response_data : 32'd0;
      end
    end
  end

  // Request payload, no reset: it must survive presetn unchanged, because
  // the clk half may still act on a request that presetn has just dropped.
  reg        write_q;
  reg [9:0]  address_q;
  reg [31:0] data_q;

  always @(posedge pclk) begin
    if (launch) begin
      write_q <= apb_pwrite;
      address_q <= apb_paddr[11:2];
      data_q <= apb_pwdata;
    end
  end

  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_data = data_q;

  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata = read_data_q;

endmodule
