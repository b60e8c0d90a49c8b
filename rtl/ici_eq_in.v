// Equalizer input: port flops, a two-entry skid buffer and symbol framing.
// eq_data goes straight into the skid entries behind an enable mux, and
// eq_ready is a flop, so the port sees no logic of ours. The port counts
// carriers, and at each symbol boundary the sequencer's allow decides whether
// the next symbol may start. When it may not, eq_ready falls in the cycle after
// the last carrier. eq_valid arrives late in the cycle, so only the skid
// occupancy and ready depend on it, and the count and the framing events use
// the transfer registered one cycle later.
module ici_eq_in (
  input  wire        clk,
  input  wire        reset_n,

  // Equalizer stream
  input  wire        eq_valid,
  output wire        eq_ready,
  input  wire [61:0] eq_data,

  // Framing
  input  wire [12:0] last_carrier,
  input  wire        allow_now,
  input  wire        allow_after,
  output wire        port_open,
  output wire        port_transfer,
  output wire        port_first,
  output wire        port_last,
  output wire        port_boundary,

  // Skid buffer head
  output wire        head_valid,
  output wire [61:0] head_data,
  output wire        head_last,
  input  wire        take,
  output wire        empty
);

  reg        ready;
  reg        open;
  reg [12:0] carrier;
  reg        transfer_q;
  reg        first_q;
  reg        last_q;
  reg [61:0] entry0;
  reg [61:0] entry1;
  reg        last0;
  reg        last1;
  reg        write_pointer;
  reg        read_pointer;
  reg [1:0]  count;

  // carrier counts the transfers before the last cycle, transfer_q adds the last one
  wire transfer = eq_valid && ready;
  wire [12:0] before_last = last_carrier - 13'd1;
  wire at_boundary = transfer_q ? (carrier == last_carrier) : (carrier == 13'd0);
  wire at_last = transfer_q ? (carrier == before_last) : (carrier == last_carrier);
  wire pop = take && (count != 2'd0);

  // Skid entries
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry0 <= 62'd0;
      entry1 <= 62'd0;
      last0 <= 1'b0;
      last1 <= 1'b0;
    end else begin
      if (ready && !write_pointer) begin
        entry0 <= eq_data;
        last0 <= at_last;
      end
      if (ready && write_pointer) begin
        entry1 <= eq_data;
        last1 <= at_last;
      end
    end
  end

  // Pointers and occupancy
  reg [1:0] count_next;
  always @(*) begin
    count_next = count;
    if (transfer && !pop) begin
      count_next = count + 2'd1;
    end else if (!transfer && pop) begin
      count_next = count - 2'd1;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ transfer;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  // Carrier count at the port
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      carrier <= 13'd0;
      transfer_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      if (transfer_q) begin
        if (carrier == last_carrier) begin
          carrier <= 13'd0;
        end else begin
          carrier <= carrier + 13'd1;
        end
      end
      transfer_q <= transfer;
      first_q <= at_boundary;
      last_q <= at_last;
    end
  end

  // Open and ready
  reg open_next;
  always @(*) begin
    open_next = open;
    if (transfer && at_last) begin
      open_next = allow_after;
    end else if (at_boundary && !transfer) begin
      open_next = allow_now;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
      ready <= 1'b0;
    end else begin
      open <= open_next;
      ready <= open_next && (count_next != 2'd2);
    end
  end

  assign eq_ready = ready;
  assign port_open = open;
  assign port_transfer = transfer_q;
  assign port_first = transfer_q && first_q;
  assign port_last = transfer_q && last_q;
  assign port_boundary = at_boundary;
  assign head_valid = count != 2'd0;
  assign head_data = read_pointer ? entry1 : entry0;
  assign head_last = read_pointer ? last1 : last0;
  assign empty = count == 2'd0;

endmodule
