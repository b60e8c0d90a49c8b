// Unit testbench of the derivative pass, with a buffer stand-in of four cycles' read latency
`timescale 1ns / 1ps

module tb_derivative;

  string folder;
  int    mode_4k_arg;
  int    constellation_arg;
  int    carriers;
  int    out_file;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  always #5 clk = ~clk;

  reg         mode_4k;
  reg  [1:0]  constellation;
  reg  [10:0] last_pair;
  reg         start = 1'b0;
  wire        busy;
  wire        reading;
  wire        done;
  wire        read_even;
  wire        read_odd;
  wire [10:0] read_address;
  reg  [21:0] kept_even_channel;
  reg  [21:0] kept_odd_channel;
  reg  [21:0] newest_even_channel;
  reg  [21:0] newest_odd_channel;
  reg  [7:0]  work_even_tag;
  reg  [7:0]  work_odd_tag;
  wire        derivative_write;
  wire [10:0] derivative_address;
  wire [31:0] derivative_even;
  wire [31:0] derivative_odd;

  ici_derivative dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .mode_4k             (mode_4k),
    .constellation       (constellation),
    .last_pair           (last_pair),
    .start               (start),
    .busy                (busy),
    .reading             (reading),
    .done                (done),
    .read_even           (read_even),
    .read_odd            (read_odd),
    .read_address        (read_address),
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

  // Symbols n-1, n and n+1
  reg [63:0] kept [0:4095];
  reg [63:0] work [0:4095];
  reg [63:0] newest [0:4095];

  // Buffer stand-in: request in cycle t, output registers in cycle t+4.
  // Carriers that are not read return random words, which must not matter.
  reg [12:0] request [1:3];
  always @(posedge clk) begin
    request[1] <= {read_even, read_odd, read_address};
    request[2] <= request[1];
    request[3] <= request[2];
    kept_even_channel <= request[3][12] ? kept[{request[3][10:0], 1'b0}][37:16] : 22'($urandom);
    newest_even_channel <= request[3][12] ? newest[{request[3][10:0], 1'b0}][37:16] : 22'($urandom);
    work_even_tag <= request[3][12] ? work[{request[3][10:0], 1'b0}][7:0] : 8'($urandom);
    kept_odd_channel <= request[3][11] ? kept[{request[3][10:0], 1'b1}][37:16] : 22'($urandom);
    newest_odd_channel <= request[3][11] ? newest[{request[3][10:0], 1'b1}][37:16] : 22'($urandom);
    work_odd_tag <= request[3][11] ? work[{request[3][10:0], 1'b1}][7:0] : 8'($urandom);
  end

  int cycle = 0;
  int start_cycle;
  int first_write = -1;
  int last_write = -1;
  int done_cycle = -1;
  int writes = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (derivative_write) begin
      if (first_write < 0) first_write = cycle;
      last_write = cycle;
      if (busy !== 1'b1) errors++;
      $fdisplay(out_file, "%03x %08x %08x", derivative_address, derivative_even, derivative_odd);
      writes++;
    end
    if (done) done_cycle = cycle;
    if (reading && (2 * read_address + 1 >= carriers) && read_odd) begin
      $display("read of odd carrier %0d beyond K", 2 * read_address + 1);
      errors++;
    end
    if (reading && (2 * read_address >= carriers) && read_even) begin
      $display("read of even carrier %0d beyond K", 2 * read_address);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case");
    void'($value$plusargs("mode_4k=%d", mode_4k_arg));
    void'($value$plusargs("constellation=%d", constellation_arg));
    mode_4k = mode_4k_arg[0];
    constellation = constellation_arg[1:0];
    carriers = mode_4k ? 3409 : 1705;
    last_pair = 11'((carriers - 1) / 2);
    $readmemh({folder, "/kept.hex"}, kept);
    $readmemh({folder, "/work.hex"}, work);
    $readmemh({folder, "/newest.hex"}, newest);
    out_file = $fopen({folder, "/rtl.hex"}, "w");

    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
    start <= 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    start <= 1'b0;
    wait (done_cycle >= 0);
    repeat (10) @(posedge clk);
    $fclose(out_file);

    if (writes != (mode_4k ? 2048 : 1024)) begin
      $display("%0d writes", writes);
      errors++;
    end
    if (done_cycle != last_write + 1) begin
      $display("done in cycle %0d, last write in %0d", done_cycle, last_write);
      errors++;
    end
    if (busy) errors++;
    $display("FIGURE derivative_first_write %0d", first_write - start_cycle);
    $display("FIGURE derivative_pass_cycles %0d", done_cycle - start_cycle);
    if (errors == 0) $display("DERIVATIVE RUN DONE");
    else $display("DERIVATIVE FAIL %0d errors", errors);
    $finish;
  end

endmodule
