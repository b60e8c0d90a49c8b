// Derivative unit: D2 = H(n+1) - H(n-1) times the point of symbol n's decision.
// It reads carriers 2a and 2a+1 of all three buffers in one cycle for a = 0 to
// N/2-1 and writes bins 2a and 2a+1 of the work RAM seven cycles later. Bins
// at or beyond K are written as zero, and their carriers are not read.
module ici_derivative (
  input  wire        clk,
  input  wire        reset_n,

  // Configuration, stable while busy
  input  wire        mode_4k,
  input  wire [1:0]  constellation,
  input  wire [10:0] last_pair,

  // Pass control
  input  wire        start,
  output wire        busy,
  output wire        reading,
  output wire        done,

  // Buffer reads
  output wire        read_even,
  output wire        read_odd,
  output wire [10:0] read_address,
  input  wire [21:0] kept_even_channel,
  input  wire [21:0] kept_odd_channel,
  input  wire [21:0] newest_even_channel,
  input  wire [21:0] newest_odd_channel,
  input  wire [7:0]  work_even_tag,
  input  wire [7:0]  work_odd_tag,

  // Work RAM writes
  output wire        derivative_write,
  output wire [10:0] derivative_address,
  output wire [31:0] derivative_even,
  output wire [31:0] derivative_odd
);

  // Read sequence
  reg        active;
  reg [10:0] address;
  wire [10:0] last_address = mode_4k ? 11'd2047 : 11'd1023;
  wire even_in_symbol = address <= last_pair;
  wire odd_in_symbol = address < last_pair;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      address <= 11'd0;
    end else if (start) begin
      active <= 1'b1;
      address <= 11'd0;
    end else if (active) begin
      if (address == last_address) begin
        active <= 1'b0;
      end
      address <= address + 11'd1;
    end
  end

  // Request tags until the data returns in the fourth cycle
  reg [3:0] tag_valid;
  reg [3:0] tag_even;
  reg [3:0] tag_odd;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 4'd0;
      tag_even <= 4'd0;
      tag_odd <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], active};
      tag_even <= {tag_even[2:0], active && even_in_symbol};
      tag_odd <= {tag_odd[2:0], active && odd_in_symbol};
    end
  end

  // Bins 2a and 2a+1
  wire        valid3;
  wire [31:0] value_even;
  wire [31:0] value_odd;

  ici_derivative_lane u_even (
    .clk            (clk),
    .reset_n        (reset_n),
    .constellation  (constellation),
    .in_symbol      (tag_even[3]),
    .newest_channel (newest_even_channel),
    .kept_channel   (kept_even_channel),
    .work_tag       (work_even_tag),
    .value          (value_even)
  );

  ici_derivative_lane u_odd (
    .clk            (clk),
    .reset_n        (reset_n),
    .constellation  (constellation),
    .in_symbol      (tag_odd[3]),
    .newest_channel (newest_odd_channel),
    .kept_channel   (kept_odd_channel),
    .work_tag       (work_odd_tag),
    .value          (value_odd)
  );

  // Lane latency of three cycles
  reg [2:0] lane_valid;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 3'd0;
    end else begin
      lane_valid <= {lane_valid[1:0], tag_valid[3]};
    end
  end
  assign valid3 = lane_valid[2];

  // Write address and end of pass
  reg [10:0] write_address;
  reg        finished;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= 11'd0;
      finished <= 1'b0;
    end else begin
      if (start) begin
        write_address <= 11'd0;
      end else if (valid3) begin
        write_address <= write_address + 11'd1;
      end
      finished <= valid3 && (write_address == last_address);
    end
  end

  reg running;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  assign busy = running;
  assign reading = active;
  assign done = finished;
  assign read_even = active && even_in_symbol;
  assign read_odd = active && odd_in_symbol;
  assign read_address = address;
  assign derivative_write = valid3;
  assign derivative_address = write_address;
  assign derivative_even = value_even;
  assign derivative_odd = value_odd;

endmodule
