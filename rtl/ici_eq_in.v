// Equalizer input: port flops, a three-entry skid buffer and symbol framing.
// eq_valid and eq_data go straight into port flops, and eq_ready is a flop
// computed from registered state only, so the equalizer's 7.1 ns reach no
// logic of ours. A transfer is known one cycle
// after it happens, so ready is cleared as if every cycle with ready high had
// carried a word: the skid buffer then needs a third entry to run at full rate,
// and at the last carrier of a symbol ready falls for one cycle whenever the
// next symbol may not start. The carrier count and the framing events use the
// known transfers.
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
  reg        ready_q;
  reg        valid_q;
  reg [61:0] data_q;
  reg        open;
  reg [12:0] carrier;
  reg        first_q;
  reg        last_q;
  reg [61:0] entry0;
  reg [61:0] entry1;
  reg [61:0] entry2;
  reg        last0;
  reg        last1;
  reg        last2;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [1:0]  count;

  // Port flops
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
      data_q <= 62'd0;
    end else begin
      valid_q <= eq_valid;
      ready_q <= ready;
      data_q <= eq_data;
    end
  end

  // transfer_q is the transfer of the last cycle, whose word is in data_q.
  // data_q needs no enable, because its word is used only in the cycle after
  // a transfer. carrier counts the known transfers before it.
  wire transfer_q = valid_q && ready_q;
  wire [12:0] before_last = last_carrier - 13'd1;
  wire at_boundary = transfer_q ? (carrier == last_carrier) : (carrier == 13'd0);
  wire at_last = transfer_q ? (carrier == before_last) : (carrier == last_carrier);
  wire pop = take && (count != 2'd0);

  // Skid entries
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry0 <= 62'd0;
      entry1 <= 62'd0;
      entry2 <= 62'd0;
      last0 <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      if (transfer_q && (write_pointer == 2'd0)) begin
        entry0 <= data_q;
        last0 <= last_q;
      end
      if (transfer_q && (write_pointer == 2'd1)) begin
        entry1 <= data_q;
        last1 <= last_q;
      end
      if (transfer_q && (write_pointer == 2'd2)) begin
        entry2 <= data_q;
        last2 <= last_q;
      end
    end
  end

  // Pointers and occupancy
  reg [1:0] count_next;
  always @(*) begin
    count_next = count;
    if (transfer_q && !pop) begin
      count_next = count + 2'd1;
    end else if (!transfer_q && pop) begin
      count_next = count - 2'd1;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (transfer_q) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // Carrier count at the port
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      carrier <= 13'd0;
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
      first_q <= at_boundary;
      last_q <= at_last;
    end
  end

  // Open and ready
  // While ready is high the last carrier may be taken in this cycle, so the
  // port closes for the next one unless the next symbol may follow. When the
  // carrier did not come, the port opens again a cycle later. At a boundary
  // the port follows allow_now, and within a symbol it stays open.
  reg open_next;
  always @(*) begin
    if (ready && at_last) begin
      open_next = allow_after;
    end else if (at_boundary) begin
      open_next = allow_now;
    end else begin
      open_next = 1'b1;
    end
  end

  // Space for the word in data_q, the one that may come in this cycle and the
  // one that may come in the next
  wire space = ({1'b0, count_next} + {2'b00, ready}) <= 3'd2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
      ready <= 1'b0;
    end else begin
      open <= open_next;
      ready <= open_next && space;
    end
  end

  // Head of the skid buffer
  reg [61:0] head_word;
  reg        head_flag;
  always @(*) begin
    case (read_pointer)
      2'd1: begin
        head_word = entry1;
        head_flag = last1;
      end
      2'd2: begin
        head_word = entry2;
        head_flag = last2;
      end
      default: begin
        head_word = entry0;
        head_flag = last0;
      end
    endcase
  end

  assign eq_ready = ready;
  assign port_open = open;
  assign port_transfer = transfer_q;
  assign port_first = transfer_q && first_q;
  assign port_last = transfer_q && last_q;
  assign port_boundary = at_boundary;
  assign head_valid = count != 2'd0;
  assign head_data = head_word;
  assign head_last = head_flag;
  assign empty = (count == 2'd0) && !transfer_q;

endmodule
