// Unit testbench of subtract-and-decide, with buffer and work RAM stand-ins of four cycles' latency
`timescale 1ns / 1ps

module tb_subtract;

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
  reg  [11:0] last_carrier;
  reg         start = 1'b0;
  wire        busy;
  wire        done;
  wire        read;
  wire [11:0] read_carrier;
  reg  [61:0] word;
  reg  [31:0] ici;
  wire        write;
  wire [11:0] write_carrier;
  wire [61:0] write_data;

  ici_subtract dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .mode_4k       (mode_4k),
    .constellation (constellation),
    .last_carrier  (last_carrier),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .read          (read),
    .read_carrier  (read_carrier),
    .word          (word),
    .ici           (ici),
    .write         (write),
    .write_carrier (write_carrier),
    .write_data    (write_data)
  );

  reg [63:0] words [0:4095];
  reg [31:0] work [0:4095];

  reg [12:0] request [1:3];
  always @(posedge clk) begin
    request[1] <= {read, read_carrier};
    request[2] <= request[1];
    request[3] <= request[2];
    word <= request[3][12] ? words[request[3][11:0]][61:0] : 62'($urandom);
    ici <= request[3][12] ? work[request[3][11:0]] : $urandom;
  end

  int cycle = 0;
  int start_cycle;
  int last_write = -1;
  int done_cycle = -1;
  int first_read = -1;
  int first_write = -1;
  int writes = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read && first_read < 0) first_read = cycle;
    if (write) begin
      if (first_write < 0) first_write = cycle;
      last_write = cycle;
      $fdisplay(out_file, "%03x %016x", write_carrier, write_data);
      writes++;
      // The single-port macros alternate, so a read and a write never share a parity
      if (read && (read_carrier[0] == write_carrier[0])) begin
        $display("read %0d and write %0d on one macro", read_carrier, write_carrier);
        errors++;
      end
    end
    if (done) begin
      done_cycle = cycle;
      if (!write) errors++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case");
    void'($value$plusargs("mode_4k=%d", mode_4k_arg));
    void'($value$plusargs("constellation=%d", constellation_arg));
    mode_4k = mode_4k_arg[0];
    constellation = constellation_arg[1:0];
    carriers = mode_4k ? 3409 : 1705;
    last_carrier = 12'(carriers - 1);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/ici.hex"}, work);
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

    if (writes != carriers) begin
      $display("%0d writes", writes);
      errors++;
    end
    if (((first_write - first_read) % 2) != 1) begin
      $display("read to write latency %0d is even", first_write - first_read);
      errors++;
    end
    if (busy) errors++;
    $display("FIGURE writeback_latency %0d", first_write - first_read);
    $display("FIGURE writeback_pass_cycles %0d", done_cycle - start_cycle);
    if (errors == 0) $display("SUBTRACT RUN DONE");
    else $display("SUBTRACT FAIL %0d errors", errors);
    $finish;
  end

endmodule
