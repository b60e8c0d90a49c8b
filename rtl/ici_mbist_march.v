// March C- sequence generator for one group of macros
//
// The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and
// up r0, with one operation per cycle and solid data. A group with two ports
// runs the whole sequence on port 0 and then on port 1. Every output comes
// from a flop, and check and expected follow their read by two cycles.
module ici_mbist_march #(
  parameter ADDRESS_WIDTH = 11,
  parameter PORTS = 1
) (
  input  wire                     clk,
  input  wire                     reset_n,

  input  wire                     start,
  input  wire                     abort,

  output reg                      enable,
  output reg  [PORTS-1:0]         men,
  output reg                      wen,
  output reg                      ren,
  output reg  [ADDRESS_WIDTH-1:0] address,
  output reg                      data,
  output reg  [PORTS-1:0]         check,
  output reg                      expected
);

  localparam [2:0] LAST_ELEMENT = 3'd5;

  // Operation on the pins
  reg       busy;
  reg       tail;
  reg [2:0] element;
  reg       phase;
  wire      last_port;
  wire      port;

  wire two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  wire downward = (element == 3'd3) | (element == 3'd4);
  wire last_address = downward ? (address == {ADDRESS_WIDTH{1'b0}}) : (&address);
  wire address_done = ~two_operations | phase;
  wire element_done = address_done & last_address;
  wire sequence_done = element_done & (element == LAST_ELEMENT);

  // Elements 2 and 4 end where the next one begins, at the top and at 0.
  // Everywhere else the address steps on, wrapping round between elements.
  wire address_held = (element == 3'd2) | (element == 3'd4);
  wire [ADDRESS_WIDTH-1:0] address_step = downward ? address - 1'b1 : address + 1'b1;

  // Next operation
  reg                     busy_next;
  reg [2:0]               element_next;
  reg                     phase_next;
  reg [ADDRESS_WIDTH-1:0] address_next;
  reg                     port_next;

  always @(*) begin
    busy_next = busy;
    element_next = element;
    phase_next = phase;
    address_next = address;
    port_next = port;
    if (abort) begin
      busy_next = 1'b0;
    end else if (start) begin
      busy_next = 1'b1;
      element_next = 3'd0;
      phase_next = 1'b0;
      address_next = {ADDRESS_WIDTH{1'b0}};
      port_next = 1'b0;
    end else if (busy) begin
      if (!address_done) begin
        phase_next = 1'b1;
      end else begin
        phase_next = 1'b0;
        if (sequence_done) begin
          element_next = 3'd0;
          address_next = {ADDRESS_WIDTH{1'b0}};
          if (last_port) begin
            busy_next = 1'b0;
          end else begin
            port_next = 1'b1;
          end
        end else if (element_done) begin
          element_next = element + 3'd1;
          if (!address_held) begin
            address_next = address_step;
          end
        end else begin
          address_next = address_step;
        end
      end
    end
  end

  wire two_operations_next = (element_next != 3'd0) & (element_next != LAST_ELEMENT);
  wire read_next = busy_next & ((element_next == LAST_ELEMENT) | two_operations_next & ~phase_next);
  wire write_next = busy_next & ((element_next == 3'd0) | two_operations_next & phase_next);

  // Second port
  generate
    if (PORTS == 2) begin : g_two_ports
      reg port_q;
      always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          port_q <= 1'b0;
        end else begin
          port_q <= port_next;
        end
      end
      assign port = port_q;
      assign last_port = port_q;
    end else begin : g_one_port
      assign port = 1'b0;
      assign last_port = 1'b1;
    end
  endgenerate

  // Sequence and pins
  reg [PORTS-1:0] check_early;
  reg             expected_early;
  integer         p;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      tail <= 1'b0;
      enable <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= {ADDRESS_WIDTH{1'b0}};
      men <= {PORTS{1'b0}};
      wen <= 1'b0;
      ren <= 1'b0;
      data <= 1'b0;
      check_early <= {PORTS{1'b0}};
      check <= {PORTS{1'b0}};
      expected_early <= 1'b0;
      expected <= 1'b0;
    end else begin
      busy <= busy_next;
      element <= element_next;
      phase <= phase_next;
      address <= address_next;
      wen <= write_next;
      ren <= read_next;
      data <= element_next[0];
      for (p = 0; p < PORTS; p = p + 1) begin
        men[p] <= busy_next & (port_next == p[0]);
      end

      // The macro enables stay up until the last compare has been made.
      tail <= busy & ~abort;
      enable <= busy_next | (busy | tail) & ~abort;

      // Compare two cycles after the read; elements 1, 3 and 5 read 0
      check_early <= (ren & ~abort) ? men : {PORTS{1'b0}};
      check <= abort ? {PORTS{1'b0}} : check_early;
      expected_early <= ~element[0];
      expected <= expected_early;
    end
  end

endmodule
