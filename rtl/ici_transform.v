// Transform engine: IFFT, centred ramp and FFT on the work RAM
//
// The N samples sit in place in four two-port banks. Each cycle two butterfly
// lanes read four points, one from each bank, on port A and write their
// results back on port B nine cycles later, so a 4K stage takes 1,024 read
// cycles and eight more to drain. Every macro input comes from a flop and every
// macro output goes straight into a capture flop, which the memory test also
// uses for its compare.
module ici_transform (
  input  wire        clk,
  input  wire        reset_n,

  // Configuration, stable while busy
  input  wire        mode_4k,
  input  wire [1:0]  guard,

  // Pass control
  input  wire        start,
  output wire        busy,
  output wire        done,

  // Derivative writes, bins 2a and 2a+1 through port B
  input  wire        derivative_write,
  input  wire [10:0] derivative_address,
  input  wire [31:0] derivative_even,
  input  wire [31:0] derivative_odd,

  // Write-back reads through port A
  input  wire        writeback_read,
  input  wire [11:0] writeback_bin,
  output wire [31:0] writeback_ici,

  // Twiddle load, both tables
  input  wire        twiddle_write,
  input  wire [8:0]  twiddle_index,
  input  wire [31:0] twiddle_data,

  // Memory test of the work RAM
  input  wire        bist_work_enable,
  input  wire        bist_work_a_men,
  input  wire        bist_work_a_wen,
  input  wire        bist_work_a_ren,
  input  wire [9:0]  bist_work_a_address,
  input  wire        bist_work_a_data,
  input  wire        bist_work_a_check,
  input  wire        bist_work_a_expect,
  input  wire        bist_work_b_men,
  input  wire        bist_work_b_wen,
  input  wire        bist_work_b_ren,
  input  wire [9:0]  bist_work_b_address,
  input  wire        bist_work_b_data,
  input  wire        bist_work_b_check,
  input  wire        bist_work_b_expect,
  output wire [3:0]  bist_work_fail,

  // Memory test of the twiddle tables
  input  wire        bist_twiddle_enable,
  input  wire        bist_twiddle_men,
  input  wire        bist_twiddle_wen,
  input  wire        bist_twiddle_ren,
  input  wire [8:0]  bist_twiddle_address,
  input  wire        bist_twiddle_data,
  input  wire        bist_twiddle_check,
  input  wire        bist_twiddle_expect,
  output wire [1:0]  bist_twiddle_fail,

  input  wire        bist_clear
);

  // Stage sequence
  wire       inverse;
  wire [3:0] pair_bit;
  wire       ramp;
  wire       halve;
  wire       issue;
  wire [9:0] issue_count;
  wire       capture_valid;
  wire       write_valid;
  wire [9:0] write_count;

  ici_transform_control u_control (
    .clk           (clk),
    .reset_n       (reset_n),
    .mode_4k       (mode_4k),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .inverse       (inverse),
    .pair_bit      (pair_bit),
    .ramp          (ramp),
    .halve         (halve),
    .issue         (issue),
    .issue_count   (issue_count),
    .capture_valid (capture_valid),
    .write_valid   (write_valid),
    .write_count   (write_count)
  );

  // Bank of an address
  function [1:0] bank_of;
    input [11:0] address;
    begin
      bank_of = {^(address & 12'haaa), ^(address & 12'h555)};
    end
  endfunction

  // Bank of each butterfly point, from the bank of the first one
  function [1:0] point_bank;
    input [1:0] first_bank;
    input       odd_pair;
    input [1:0] point;
    reg   [1:0] pair_flip;
    begin
      pair_flip = odd_pair ? 2'b10 : 2'b01;
      point_bank = first_bank ^ (point[0] ? pair_flip : 2'b00) ^ (point[1] ? ~pair_flip : 2'b00);
    end
  endfunction

  // Read addresses
  wire [11:0] lane0_address;
  wire [11:0] lane1_address;
  wire [1:0]  read_first_bank;
  wire [7:0]  unused_read_bank_point;
  wire [39:0] read_bank_address;

  ici_transform_address u_read_address (
    .mode_4k       (mode_4k),
    .pair_bit      (pair_bit),
    .reverse       (ramp),
    .count         (issue_count),
    .lane0_address (lane0_address),
    .lane1_address (lane1_address),
    .first_bank    (read_first_bank),
    .bank_point    (unused_read_bank_point),
    .bank_address  (read_bank_address)
  );

  // Twiddle indices
  wire [8:0] lane0_table_address;
  wire [2:0] lane0_octant;
  wire       lane0_exact;
  wire [8:0] lane1_table_address;
  wire [2:0] lane1_octant;
  wire       lane1_exact;

  ici_transform_twiddle_index u_lane0_index (
    .lane_address  (lane0_address),
    .pair_bit      (pair_bit),
    .table_address (lane0_table_address),
    .octant        (lane0_octant),
    .exact         (lane0_exact)
  );

  ici_transform_twiddle_index u_lane1_index (
    .lane_address  (lane1_address),
    .pair_bit      (pair_bit),
    .table_address (lane1_table_address),
    .octant        (lane1_octant),
    .exact         (lane1_exact)
  );

  // Write addresses
  wire [11:0] unused_write_lane0_address;
  wire [11:0] unused_write_lane1_address;
  wire [1:0]  unused_write_first_bank;
  wire [7:0]  write_bank_point;
  wire [39:0] write_bank_address;

  ici_transform_address u_write_address (
    .mode_4k       (mode_4k),
    .pair_bit      (pair_bit),
    .reverse       (ramp),
    .count         (write_count),
    .lane0_address (unused_write_lane0_address),
    .lane1_address (unused_write_lane1_address),
    .first_bank    (unused_write_first_bank),
    .bank_point    (write_bank_point),
    .bank_address  (write_bank_address)
  );

  // Derivative and write-back banks
  wire [1:0] derivative_bank_even = bank_of({derivative_address, 1'b0});
  wire [1:0] derivative_bank_odd = derivative_bank_even ^ 2'b01;
  wire [1:0] writeback_bank = bank_of(writeback_bin);

  // Lane results
  wire [31:0] lane0_result_a;
  wire [31:0] lane0_result_b;
  wire [31:0] lane1_result_a;
  wire [31:0] lane1_result_b;

  // Work RAM pins, port A reads and port B writes
  reg  [3:0]   read_enable_next;
  reg  [39:0]  read_address_next;
  reg  [3:0]   write_enable_next;
  reg  [39:0]  write_address_next;
  reg  [127:0] write_data_next;
  reg  [1:0]   bank_number;
  reg  [31:0]  bank_result;
  integer n;

  always @* begin
    for (n = 0; n < 4; n = n + 1) begin
      bank_number = n[1:0];
      read_enable_next[n] = issue || (writeback_read && writeback_bank == bank_number);
      read_address_next[n * 10 +: 10] = busy ? read_bank_address[n * 10 +: 10] : writeback_bin[11:2];

      case (write_bank_point[n * 2 +: 2])
        2'd0:    bank_result = lane0_result_a;
        2'd1:    bank_result = lane0_result_b;
        2'd2:    bank_result = lane1_result_a;
        default: bank_result = lane1_result_b;
      endcase
      if (write_valid) begin
        write_enable_next[n] = 1'b1;
        write_address_next[n * 10 +: 10] = write_bank_address[n * 10 +: 10];
        write_data_next[n * 32 +: 32] = bank_result;
      end else begin
        write_enable_next[n] = derivative_write && (derivative_bank_even == bank_number || derivative_bank_odd == bank_number);
        write_address_next[n * 10 +: 10] = derivative_address[10:1];
        write_data_next[n * 32 +: 32] = (derivative_bank_even == bank_number) ? derivative_even : derivative_odd;
      end
    end
  end

  reg [3:0]   read_enable;
  reg [39:0]  read_address;
  reg [3:0]   write_enable;
  reg [39:0]  write_address;
  reg [127:0] write_data;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 4'd0;
      read_address <= 40'd0;
      write_enable <= 4'd0;
      write_address <= 40'd0;
      write_data <= 128'd0;
    end else begin
      read_enable <= read_enable_next;
      read_address <= read_address_next;
      write_enable <= write_enable_next;
      write_address <= write_address_next;
      write_data <= write_data_next;
    end
  end

  // Work RAM macros
  wire [127:0] port_a_data;
  wire [127:0] port_b_data;

  ici_sram_1024x32_2p u_work0 (
    .clk               (clk),
    .a_enable          (read_enable[0]),
    .a_write           (1'b0),
    .a_read            (read_enable[0]),
    .a_address         (read_address[9:0]),
    .a_write_data      (32'd0),
    .a_read_data       (port_a_data[31:0]),
    .b_enable          (write_enable[0]),
    .b_write           (write_enable[0]),
    .b_read            (1'b0),
    .b_address         (write_address[9:0]),
    .b_write_data      (write_data[31:0]),
    .b_read_data       (port_b_data[31:0]),
    .bist_mode         (bist_work_enable),
    .bist_a_enable     (bist_work_a_men),
    .bist_a_write      (bist_work_a_wen),
    .bist_a_read       (bist_work_a_ren),
    .bist_a_address    (bist_work_a_address),
    .bist_a_write_data ({32{bist_work_a_data}}),
    .bist_b_enable     (bist_work_b_men),
    .bist_b_write      (bist_work_b_wen),
    .bist_b_read       (bist_work_b_ren),
    .bist_b_address    (bist_work_b_address),
    .bist_b_write_data ({32{bist_work_b_data}})
  );

  ici_sram_1024x32_2p u_work1 (
    .clk               (clk),
    .a_enable          (read_enable[1]),
    .a_write           (1'b0),
    .a_read            (read_enable[1]),
    .a_address         (read_address[19:10]),
    .a_write_data      (32'd0),
    .a_read_data       (port_a_data[63:32]),
    .b_enable          (write_enable[1]),
    .b_write           (write_enable[1]),
    .b_read            (1'b0),
    .b_address         (write_address[19:10]),
    .b_write_data      (write_data[63:32]),
    .b_read_data       (port_b_data[63:32]),
    .bist_mode         (bist_work_enable),
    .bist_a_enable     (bist_work_a_men),
    .bist_a_write      (bist_work_a_wen),
    .bist_a_read       (bist_work_a_ren),
    .bist_a_address    (bist_work_a_address),
    .bist_a_write_data ({32{bist_work_a_data}}),
    .bist_b_enable     (bist_work_b_men),
    .bist_b_write      (bist_work_b_wen),
    .bist_b_read       (bist_work_b_ren),
    .bist_b_address    (bist_work_b_address),
    .bist_b_write_data ({32{bist_work_b_data}})
  );

  ici_sram_1024x32_2p u_work2 (
    .clk               (clk),
    .a_enable          (read_enable[2]),
    .a_write           (1'b0),
    .a_read            (read_enable[2]),
    .a_address         (read_address[29:20]),
    .a_write_data      (32'd0),
    .a_read_data       (port_a_data[95:64]),
    .b_enable          (write_enable[2]),
    .b_write           (write_enable[2]),
    .b_read            (1'b0),
    .b_address         (write_address[29:20]),
    .b_write_data      (write_data[95:64]),
    .b_read_data       (port_b_data[95:64]),
    .bist_mode         (bist_work_enable),
    .bist_a_enable     (bist_work_a_men),
    .bist_a_write      (bist_work_a_wen),
    .bist_a_read       (bist_work_a_ren),
    .bist_a_address    (bist_work_a_address),
    .bist_a_write_data ({32{bist_work_a_data}}),
    .bist_b_enable     (bist_work_b_men),
    .bist_b_write      (bist_work_b_wen),
    .bist_b_read       (bist_work_b_ren),
    .bist_b_address    (bist_work_b_address),
    .bist_b_write_data ({32{bist_work_b_data}})
  );

  ici_sram_1024x32_2p u_work3 (
    .clk               (clk),
    .a_enable          (read_enable[3]),
    .a_write           (1'b0),
    .a_read            (read_enable[3]),
    .a_address         (read_address[39:30]),
    .a_write_data      (32'd0),
    .a_read_data       (port_a_data[127:96]),
    .b_enable          (write_enable[3]),
    .b_write           (write_enable[3]),
    .b_read            (1'b0),
    .b_address         (write_address[39:30]),
    .b_write_data      (write_data[127:96]),
    .b_read_data       (port_b_data[127:96]),
    .bist_mode         (bist_work_enable),
    .bist_a_enable     (bist_work_a_men),
    .bist_a_write      (bist_work_a_wen),
    .bist_a_read       (bist_work_a_ren),
    .bist_a_address    (bist_work_a_address),
    .bist_a_write_data ({32{bist_work_a_data}}),
    .bist_b_enable     (bist_work_b_men),
    .bist_b_write      (bist_work_b_wen),
    .bist_b_read       (bist_work_b_ren),
    .bist_b_address    (bist_work_b_address),
    .bist_b_write_data ({32{bist_work_b_data}})
  );

  // Capture flops at the macro pins. Port B is read only by the memory test.
  reg [127:0] capture_a;
  reg [127:0] capture_b;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_a <= 128'd0;
      capture_b <= 128'd0;
    end else begin
      capture_a <= port_a_data;
      capture_b <= port_b_data;
    end
  end

  // Banks of the four points and the write-back bank, delayed to the capture cycle
  reg  [1:0] first_bank_pins;
  reg  [1:0] first_bank_read;
  wire [1:0] lane0_bank_a_read = point_bank(first_bank_read, pair_bit[0], 2'd0);
  wire [1:0] lane0_bank_b_read = point_bank(first_bank_read, pair_bit[0], 2'd1);
  wire [1:0] lane1_bank_a_read = point_bank(first_bank_read, pair_bit[0], 2'd2);
  wire [1:0] lane1_bank_b_read = point_bank(first_bank_read, pair_bit[0], 2'd3);

  reg [1:0] lane0_bank_a;
  reg [1:0] lane0_bank_b;
  reg [1:0] lane1_bank_a;
  reg [1:0] lane1_bank_b;
  reg [1:0] writeback_bank_pins;
  reg [1:0] writeback_bank_read;
  reg [1:0] writeback_bank_capture;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_bank_pins <= 2'd0;
      first_bank_read <= 2'd0;
      lane0_bank_a <= 2'd0;
      lane0_bank_b <= 2'd0;
      lane1_bank_a <= 2'd0;
      lane1_bank_b <= 2'd0;
      writeback_bank_pins <= 2'd0;
      writeback_bank_read <= 2'd0;
      writeback_bank_capture <= 2'd0;
    end else begin
      first_bank_pins <= read_first_bank;
      first_bank_read <= first_bank_pins;
      lane0_bank_a <= lane0_bank_a_read;
      lane0_bank_b <= lane0_bank_b_read;
      lane1_bank_a <= lane1_bank_a_read;
      lane1_bank_b <= lane1_bank_b_read;
      writeback_bank_pins <= writeback_bank;
      writeback_bank_read <= writeback_bank_pins;
      writeback_bank_capture <= writeback_bank_read;
    end
  end

  // Read crossbar
  wire [31:0] lane0_word_a = capture_a[lane0_bank_a * 32 +: 32];
  wire [31:0] lane0_word_b = capture_a[lane0_bank_b * 32 +: 32];
  wire [31:0] lane1_word_a = capture_a[lane1_bank_a * 32 +: 32];
  wire [31:0] lane1_word_b = capture_a[lane1_bank_b * 32 +: 32];

  // Write-back output
  reg [31:0] writeback_word;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_word <= 32'd0;
    end else begin
      writeback_word <= capture_a[writeback_bank_capture * 32 +: 32];
    end
  end

  assign writeback_ici = writeback_word;

  // Twiddle table pins, one table per lane, both written by a load
  reg        table0_enable;
  reg [8:0]  table0_address;
  reg        table1_enable;
  reg [8:0]  table1_address;
  reg        table_write;
  reg [31:0] table0_data;
  reg [31:0] table1_data;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table0_enable <= 1'b0;
      table0_address <= 9'd0;
      table1_enable <= 1'b0;
      table1_address <= 9'd0;
      table_write <= 1'b0;
      table0_data <= 32'd0;
      table1_data <= 32'd0;
    end else begin
      table0_enable <= (issue && !ramp && !lane0_exact) || twiddle_write;
      table0_address <= busy ? lane0_table_address : twiddle_index;
      table1_enable <= (issue && !ramp && !lane1_exact) || twiddle_write;
      table1_address <= busy ? lane1_table_address : twiddle_index;
      table_write <= twiddle_write;
      table0_data <= twiddle_data;
      table1_data <= twiddle_data;
    end
  end

  // Twiddle table macros
  wire [31:0] table0_word;
  wire [31:0] table1_word;

  ici_sram_512x32 u_twiddle0 (
    .clk             (clk),
    .enable          (table0_enable),
    .write           (table_write),
    .read            (table0_enable),
    .address         (table0_address),
    .write_data      (table0_data),
    .read_data       (table0_word),
    .bist_mode       (bist_twiddle_enable),
    .bist_enable     (bist_twiddle_men),
    .bist_write      (bist_twiddle_wen),
    .bist_read       (bist_twiddle_ren),
    .bist_address    (bist_twiddle_address),
    .bist_write_data ({32{bist_twiddle_data}})
  );

  ici_sram_512x32 u_twiddle1 (
    .clk             (clk),
    .enable          (table1_enable),
    .write           (table_write),
    .read            (table1_enable),
    .address         (table1_address),
    .write_data      (table1_data),
    .read_data       (table1_word),
    .bist_mode       (bist_twiddle_enable),
    .bist_enable     (bist_twiddle_men),
    .bist_write      (bist_twiddle_wen),
    .bist_read       (bist_twiddle_ren),
    .bist_address    (bist_twiddle_address),
    .bist_write_data ({32{bist_twiddle_data}})
  );

  // Twiddle capture flops and octants delayed to them
  reg [31:0] table0_capture;
  reg [31:0] table1_capture;
  reg [3:0]  lane0_octant_pins;
  reg [3:0]  lane0_octant_read;
  reg [3:0]  lane0_octant_capture;
  reg [3:0]  lane1_octant_pins;
  reg [3:0]  lane1_octant_read;
  reg [3:0]  lane1_octant_capture;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table0_capture <= 32'd0;
      table1_capture <= 32'd0;
      lane0_octant_pins <= 4'd0;
      lane0_octant_read <= 4'd0;
      lane0_octant_capture <= 4'd0;
      lane1_octant_pins <= 4'd0;
      lane1_octant_read <= 4'd0;
      lane1_octant_capture <= 4'd0;
    end else begin
      table0_capture <= table0_word;
      table1_capture <= table1_word;
      lane0_octant_pins <= {lane0_exact, lane0_octant};
      lane0_octant_read <= lane0_octant_pins;
      lane0_octant_capture <= lane0_octant_read;
      lane1_octant_pins <= {lane1_exact, lane1_octant};
      lane1_octant_read <= lane1_octant_pins;
      lane1_octant_capture <= lane1_octant_read;
    end
  end

  // Ramp
  wire [15:0] lane0_rho;
  wire [15:0] lane1_rho;

  ici_transform_ramp u_ramp (
    .clk       (clk),
    .reset_n   (reset_n),
    .mode_4k   (mode_4k),
    .guard     (guard),
    .inverse   (inverse),
    .advance   (capture_valid),
    .lane0_rho (lane0_rho),
    .lane1_rho (lane1_rho)
  );

  // Butterfly lanes
  ici_transform_lane u_lane0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .inverse    (inverse),
    .ramp       (ramp),
    .halve      (halve),
    .word_a     (lane0_word_a),
    .word_b     (lane0_word_b),
    .table_word (table0_capture),
    .octant     (lane0_octant_capture[2:0]),
    .exact      (lane0_octant_capture[3]),
    .rho        (lane0_rho),
    .result_a   (lane0_result_a),
    .result_b   (lane0_result_b)
  );

  ici_transform_lane u_lane1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .inverse    (inverse),
    .ramp       (ramp),
    .halve      (halve),
    .word_a     (lane1_word_a),
    .word_b     (lane1_word_b),
    .table_word (table1_capture),
    .octant     (lane1_octant_capture[2:0]),
    .exact      (lane1_octant_capture[3]),
    .rho        (lane1_rho),
    .result_a   (lane1_result_a),
    .result_b   (lane1_result_b)
  );

  // Memory test compare in the capture flops, sticky until cleared
  reg [3:0] port_a_mismatch;
  reg [3:0] port_b_mismatch;
  integer m;

  always @* begin
    for (m = 0; m < 4; m = m + 1) begin
      port_a_mismatch[m] = capture_a[m * 32 +: 32] != {32{bist_work_a_expect}};
      port_b_mismatch[m] = capture_b[m * 32 +: 32] != {32{bist_work_b_expect}};
    end
  end

  wire [3:0] work_mismatch = ({4{bist_work_a_check}} & port_a_mismatch) | ({4{bist_work_b_check}} & port_b_mismatch);
  wire [1:0] twiddle_mismatch = {2{bist_twiddle_check}} & {table1_capture != {32{bist_twiddle_expect}}, table0_capture != {32{bist_twiddle_expect}}};

  reg [3:0] work_fail;
  reg [1:0] twiddle_fail;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      work_fail <= 4'd0;
      twiddle_fail <= 2'd0;
    end else if (bist_clear) begin
      work_fail <= 4'd0;
      twiddle_fail <= 2'd0;
    end else begin
      work_fail <= work_fail | work_mismatch;
      twiddle_fail <= twiddle_fail | twiddle_mismatch;
    end
  end

  assign bist_work_fail = work_fail;
  assign bist_twiddle_fail = twiddle_fail;

endmodule
