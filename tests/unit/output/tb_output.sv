// Unit testbench of the output stage: buffered symbols and the 8K stream, with random demapper stalls
`timescale 1ns / 1ps

module tb_output;

  string folder;
  int    mode_8k_arg;
  int    stall_arg;
  int    carriers;
  int    out_file;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  always #5 clk = ~clk;

  reg         mode_8k;
  reg  [11:0] last_carrier;
  reg         start = 1'b0;
  reg         hold = 1'b0;
  wire        reading;
  wire        read;
  wire [11:0] read_carrier;
  wire        read_done;
  reg  [61:0] buffer_word;
  reg         stream_valid = 1'b0;
  reg  [61:0] stream_data;
  wire        stream_take;
  wire        dm_valid;
  reg         dm_ready = 1'b0;
  wire [41:0] dm_data;
  wire        empty;

  ici_output dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .mode_8k      (mode_8k),
    .last_carrier (last_carrier),
    .start        (start),
    .hold         (hold),
    .reading      (reading),
    .read         (read),
    .read_carrier (read_carrier),
    .read_done    (read_done),
    .buffer_word  (buffer_word),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_take  (stream_take),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_data      (dm_data),
    .empty        (empty)
  );

  reg [63:0] words [0:8191];

  // Buffer stand-in, four cycles from read to word
  reg [12:0] request [1:3];
  always @(posedge clk) begin
    request[1] <= {read, read_carrier};
    request[2] <= request[1];
    request[3] <= request[2];
    buffer_word <= request[3][12] ? words[request[3][11:0]][61:0] : 62'($urandom);
  end

  // Equalizer stand-in for 8K, with gaps unless the run measures the rate
  int next_word = 0;
  always @(posedge clk) begin
    if (stream_take) next_word = next_word + 1;
    if (reset_n && mode_8k && next_word < carriers && (stall_arg == 0 || ($urandom % 4) != 0)) begin
      stream_valid <= 1'b1;
      stream_data <= words[next_word][61:0];
    end else begin
      stream_valid <= 1'b0;
    end
  end

  // Demapper: random stalls, some of them long
  int stall = 0;
  always @(posedge clk) begin
    if (stall_arg == 0) begin
      dm_ready <= 1'b1;
    end else if (stall > 0) begin
      stall = stall - 1;
      dm_ready <= 1'b0;
    end else if (($urandom % 500) == 0) begin
      stall = 200 + ($urandom % 2000);
      dm_ready <= 1'b0;
    end else begin
      dm_ready <= ($urandom % 3) != 0;
    end
  end

  // Derivative pass stand-in, holding the reads now and then
  always @(posedge clk) begin
    if (stall_arg != 0) hold <= ($urandom % 300) < 20 ? 1'b1 : (hold && ($urandom % 8) != 0);
  end

  int cycle = 0;
  int received = 0;
  int first_out = -1;
  int last_out = -1;
  int done_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dm_valid && dm_ready) begin
      if (first_out < 0) first_out = cycle;
      last_out = cycle;
      $fdisplay(out_file, "%011x", dm_data);
      received++;
    end
    if (read_done) done_count++;
    if (read && hold) begin
      $display("read while held");
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case");
    void'($value$plusargs("mode_8k=%d", mode_8k_arg));
    void'($value$plusargs("stall=%d", stall_arg));
    mode_8k = mode_8k_arg[0];
    if (!$value$plusargs("carriers=%d", carriers)) $fatal(1, "no +carriers");
    last_carrier = 12'(carriers - 1);
    $readmemh({folder, "/words.hex"}, words);
    out_file = $fopen({folder, "/rtl.hex"}, "w");

    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (!mode_8k) begin
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
    end
    while (received < carriers && cycle < 400000) @(posedge clk);
    repeat (30) @(posedge clk);
    $fclose(out_file);

    if (received != carriers) begin
      $display("%0d words received", received);
      errors++;
    end
    if (!mode_8k && done_count != 1) errors++;
    if (!empty || dm_valid) begin
      $display("not empty after the symbol");
      errors++;
    end
    $display("FIGURE output_cycles_per_word %0.3f", real'(last_out - first_out + 1) / carriers);
    if (errors == 0) $display("OUTPUT RUN DONE");
    else $display("OUTPUT FAIL %0d errors", errors);
    $finish;
  end

endmodule
