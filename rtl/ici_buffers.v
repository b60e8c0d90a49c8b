// Buffer manager: three symbol buffers of two single-port macros each.
// Even carriers sit in one macro and odd carriers in the other, both at
// address c/2. Each macro port takes, by priority, the derivative read, the
// write-back read or write, the arrival write and the output read. A request
// in cycle t reaches the macro at the end of cycle t+1 and its data leaves the
// output registers in cycle t+4.
module ici_buffers (
  input  wire        clk,
  input  wire        reset_n,

  // Arrival writes
  input  wire        arrival_write,
  input  wire [1:0]  arrival_buffer,
  input  wire [11:0] arrival_carrier,
  input  wire [61:0] arrival_data,

  // Buffer roles of the iteration
  input  wire [1:0]  kept_buffer,
  input  wire [1:0]  work_buffer,
  input  wire [1:0]  newest_buffer,

  // Derivative reads, carriers 2a and 2a+1 of all three buffers
  input  wire        derivative_read_even,
  input  wire        derivative_read_odd,
  input  wire [10:0] derivative_address,
  output reg  [21:0] kept_even_channel,
  output reg  [21:0] kept_odd_channel,
  output reg  [21:0] newest_even_channel,
  output reg  [21:0] newest_odd_channel,
  output reg  [7:0]  work_even_tag,
  output reg  [7:0]  work_odd_tag,

  // Write-back in the work buffer
  input  wire        writeback_read,
  input  wire [11:0] writeback_read_carrier,
  input  wire        writeback_write,
  input  wire [11:0] writeback_write_carrier,
  input  wire [61:0] writeback_write_data,
  output reg  [61:0] writeback_word,

  // Output reads
  input  wire        output_read,
  input  wire [1:0]  output_buffer,
  input  wire [11:0] output_carrier,
  output reg  [61:0] output_word,

  // Memory test
  input  wire        bist_buffer_enable,
  input  wire        bist_buffer_men,
  input  wire        bist_buffer_wen,
  input  wire        bist_buffer_ren,
  input  wire [10:0] bist_buffer_address,
  input  wire        bist_buffer_data,
  input  wire        bist_buffer_check,
  input  wire        bist_buffer_expect,
  input  wire        bist_clear,
  output wire [5:0]  bist_buffer_fail
);

  // Macro k is buffer k/2, odd carriers when k is odd
  wire [5:0]  port_enable;
  wire [5:0]  port_write;
  wire [5:0]  port_read;
  wire [65:0] port_address;
  wire [371:0] port_data;
  wire [371:0] capture;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_port
      localparam integer BUFFER = k / 2;
      wire parity = (k % 2) == 1;
      wire [1:0] buffer = BUFFER[1:0];

      wire derivative_hit = parity ? derivative_read_odd : derivative_read_even;
      wire writeback_read_hit = writeback_read && (work_buffer == buffer) && (writeback_read_carrier[0] == parity);
      wire writeback_write_hit = writeback_write && (work_buffer == buffer) && (writeback_write_carrier[0] == parity);
      wire arrival_hit = arrival_write && (arrival_buffer == buffer) && (arrival_carrier[0] == parity);
      wire output_hit = output_read && (output_buffer == buffer) && (output_carrier[0] == parity);

      // Priority between the requests
      wire take_derivative = derivative_hit;
      wire take_writeback_read = !take_derivative && writeback_read_hit;
      wire take_writeback_write = !take_derivative && !writeback_read_hit && writeback_write_hit;
      wire take_arrival = !take_derivative && !writeback_read_hit && !writeback_write_hit && arrival_hit;
      wire take_output = !take_derivative && !writeback_read_hit && !writeback_write_hit && !arrival_hit && output_hit;

      reg [10:0] address;
      always @(*) begin
        if (take_derivative) begin
          address = derivative_address;
        end else if (take_writeback_read) begin
          address = writeback_read_carrier[11:1];
        end else if (take_writeback_write) begin
          address = writeback_write_carrier[11:1];
        end else if (take_arrival) begin
          address = arrival_carrier[11:1];
        end else begin
          address = output_carrier[11:1];
        end
      end

      assign port_enable[k] = derivative_hit || writeback_read_hit || writeback_write_hit || arrival_hit || output_hit;
      assign port_write[k] = take_writeback_write || take_arrival;
      assign port_read[k] = take_derivative || take_writeback_read || take_output;
      assign port_address[11*k +: 11] = address;
      assign port_data[62*k +: 62] = take_writeback_write ? writeback_write_data : arrival_data;
    end
  endgenerate

  // Macros
  ici_sram_2048x64 u_buffer0_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (port_enable[0]),
    .write        (port_write[0]),
    .read         (port_read[0]),
    .address      (port_address[10:0]),
    .write_data   (port_data[61:0]),
    .read_data    (capture[61:0]),
    .bist_mode    (bist_buffer_enable),
    .bist_enable  (bist_buffer_men),
    .bist_write   (bist_buffer_wen),
    .bist_read    (bist_buffer_ren),
    .bist_address (bist_buffer_address),
    .bist_data    (bist_buffer_data),
    .bist_check   (bist_buffer_check),
    .bist_expect  (bist_buffer_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_buffer_fail[0])
  );

  ici_sram_2048x64 u_buffer0_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (port_enable[1]),
    .write        (port_write[1]),
    .read         (port_read[1]),
    .address      (port_address[21:11]),
    .write_data   (port_data[123:62]),
    .read_data    (capture[123:62]),
    .bist_mode    (bist_buffer_enable),
    .bist_enable  (bist_buffer_men),
    .bist_write   (bist_buffer_wen),
    .bist_read    (bist_buffer_ren),
    .bist_address (bist_buffer_address),
    .bist_data    (bist_buffer_data),
    .bist_check   (bist_buffer_check),
    .bist_expect  (bist_buffer_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_buffer_fail[1])
  );

  ici_sram_2048x64 u_buffer1_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (port_enable[2]),
    .write        (port_write[2]),
    .read         (port_read[2]),
    .address      (port_address[32:22]),
    .write_data   (port_data[185:124]),
    .read_data    (capture[185:124]),
    .bist_mode    (bist_buffer_enable),
    .bist_enable  (bist_buffer_men),
    .bist_write   (bist_buffer_wen),
    .bist_read    (bist_buffer_ren),
    .bist_address (bist_buffer_address),
    .bist_data    (bist_buffer_data),
    .bist_check   (bist_buffer_check),
    .bist_expect  (bist_buffer_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_buffer_fail[2])
  );

  ici_sram_2048x64 u_buffer1_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (port_enable[3]),
    .write        (port_write[3]),
    .read         (port_read[3]),
    .address      (port_address[43:33]),
    .write_data   (port_data[247:186]),
    .read_data    (capture[247:186]),
    .bist_mode    (bist_buffer_enable),
    .bist_enable  (bist_buffer_men),
    .bist_write   (bist_buffer_wen),
    .bist_read    (bist_buffer_ren),
    .bist_address (bist_buffer_address),
    .bist_data    (bist_buffer_data),
    .bist_check   (bist_buffer_check),
    .bist_expect  (bist_buffer_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_buffer_fail[3])
  );

  ici_sram_2048x64 u_buffer2_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (port_enable[4]),
    .write        (port_write[4]),
    .read         (port_read[4]),
    .address      (port_address[54:44]),
    .write_data   (port_data[309:248]),
    .read_data    (capture[309:248]),
    .bist_mode    (bist_buffer_enable),
    .bist_enable  (bist_buffer_men),
    .bist_write   (bist_buffer_wen),
    .bist_read    (bist_buffer_ren),
    .bist_address (bist_buffer_address),
    .bist_data    (bist_buffer_data),
    .bist_check   (bist_buffer_check),
    .bist_expect  (bist_buffer_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_buffer_fail[4])
  );

  ici_sram_2048x64 u_buffer2_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (port_enable[5]),
    .write        (port_write[5]),
    .read         (port_read[5]),
    .address      (port_address[65:55]),
    .write_data   (port_data[371:310]),
    .read_data    (capture[371:310]),
    .bist_mode    (bist_buffer_enable),
    .bist_enable  (bist_buffer_men),
    .bist_write   (bist_buffer_wen),
    .bist_read    (bist_buffer_ren),
    .bist_address (bist_buffer_address),
    .bist_data    (bist_buffer_data),
    .bist_check   (bist_buffer_check),
    .bist_expect  (bist_buffer_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_buffer_fail[5])
  );

  // Read selects, delayed to the cycle the capture flops hold the data
  reg [2:0] writeback_parity;
  reg [2:0] output_select0;
  reg [2:0] output_select1;
  reg [2:0] output_select2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_parity <= 3'd0;
      output_select0 <= 3'd0;
      output_select1 <= 3'd0;
      output_select2 <= 3'd0;
    end else begin
      writeback_parity <= {writeback_parity[1:0], writeback_read_carrier[0]};
      output_select0 <= {output_buffer, output_carrier[0]};
      output_select1 <= output_select0;
      output_select2 <= output_select1;
    end
  end

  function [61:0] select;
    input [371:0] words;
    input [1:0]   buffer;
    input         parity;
    begin
      case ({buffer, parity})
        3'd0:    select = words[61:0];
        3'd1:    select = words[123:62];
        3'd2:    select = words[185:124];
        3'd3:    select = words[247:186];
        3'd4:    select = words[309:248];
        default: select = words[371:310];
      endcase
    end
  endfunction

  function [21:0] select_channel;
    input [131:0] channels;
    input [1:0]   buffer;
    input         parity;
    begin
      case ({buffer, parity})
        3'd0:    select_channel = channels[21:0];
        3'd1:    select_channel = channels[43:22];
        3'd2:    select_channel = channels[65:44];
        3'd3:    select_channel = channels[87:66];
        3'd4:    select_channel = channels[109:88];
        default: select_channel = channels[131:110];
      endcase
    end
  endfunction

  function [7:0] select_tag;
    input [47:0] tag_words;
    input [1:0]  buffer;
    input        parity;
    begin
      case ({buffer, parity})
        3'd0:    select_tag = tag_words[7:0];
        3'd1:    select_tag = tag_words[15:8];
        3'd2:    select_tag = tag_words[23:16];
        3'd3:    select_tag = tag_words[31:24];
        3'd4:    select_tag = tag_words[39:32];
        default: select_tag = tag_words[47:40];
      endcase
    end
  endfunction

  // Channel estimates and carrier tags of the six macros
  wire [131:0] channels;
  wire [47:0]  tags;
  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : g_field
      assign channels[22*m +: 22] = capture[62*m + 16 +: 22];
      assign tags[8*m +: 8] = capture[62*m +: 8];
    end
  endgenerate

  wire [21:0] kept_even_next = select_channel(channels, kept_buffer, 1'b0);
  wire [21:0] kept_odd_next = select_channel(channels, kept_buffer, 1'b1);
  wire [21:0] newest_even_next = select_channel(channels, newest_buffer, 1'b0);
  wire [21:0] newest_odd_next = select_channel(channels, newest_buffer, 1'b1);
  wire [7:0]  work_even_tag_next = select_tag(tags, work_buffer, 1'b0);
  wire [7:0]  work_odd_tag_next = select_tag(tags, work_buffer, 1'b1);
  wire [61:0] work_even = select(capture, work_buffer, 1'b0);
  wire [61:0] work_odd = select(capture, work_buffer, 1'b1);
  wire [61:0] output_next = select(capture, output_select2[2:1], output_select2[0]);

  // Output registers
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      kept_even_channel <= 22'd0;
      kept_odd_channel <= 22'd0;
      newest_even_channel <= 22'd0;
      newest_odd_channel <= 22'd0;
      work_even_tag <= 8'd0;
      work_odd_tag <= 8'd0;
      writeback_word <= 62'd0;
      output_word <= 62'd0;
    end else begin
      kept_even_channel <= kept_even_next;
      kept_odd_channel <= kept_odd_next;
      newest_even_channel <= newest_even_next;
      newest_odd_channel <= newest_odd_next;
      work_even_tag <= work_even_tag_next;
      work_odd_tag <= work_odd_tag_next;
      writeback_word <= writeback_parity[2] ? work_odd : work_even;
      output_word <= output_next;
    end
  end

endmodule
