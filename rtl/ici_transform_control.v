// Stage sequence of the transform engine
//
// The engine runs the L stages of the IFFT and then the L stages of the FFT.
// Each stage issues one read cycle per count and then waits eight cycles, so
// the last write of a stage has reached its bank before the next stage reads.
// A shift register follows each read through the pipeline and a second count
// gives the write addresses.
module ici_transform_control (
  input  wire       clk,
  input  wire       reset_n,

  input  wire       mode_4k,
  input  wire       start,
  output wire       busy,
  output wire       done,

  // Stage
  output wire       inverse,
  output wire [3:0] pair_bit,
  output wire       ramp,
  output wire       halve,

  // Reads, captured data and writes
  output wire       issue,
  output wire [9:0] issue_count,
  output wire       capture_valid,
  output wire       write_valid,
  output wire [9:0] write_count
);

  localparam DRAIN_CYCLES = 4'd8;

  wire [9:0] last_count = mode_4k ? 10'd1023 : 10'd511;
  wire [3:0] last_stage = mode_4k ? 4'd11 : 4'd10;

  reg       running;
  reg       finished;
  reg       inverse_stage;
  reg [3:0] stage;
  reg [3:0] pair;
  reg       issuing;
  reg [9:0] count;
  reg [3:0] drain;

  wire final_stage = !inverse_stage && stage == last_stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      inverse_stage <= 1'b0;
      stage <= 4'd0;
      pair <= 4'd0;
      issuing <= 1'b0;
      count <= 10'd0;
      drain <= 4'd0;
    end else begin
      finished <= 1'b0;

      // Start with the first IFFT stage, widest span
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          inverse_stage <= 1'b1;
          stage <= 4'd0;
          pair <= last_stage;
          issuing <= 1'b1;
          count <= 10'd0;
        end

      // Reads of one stage
      end else if (issuing) begin
        if (count == last_count) begin
          issuing <= 1'b0;
          count <= 10'd0;
          drain <= 4'd0;
        end else begin
          count <= count + 10'd1;
        end

      // Drain, one cycle longer after the last stage so that done follows its last write
      end else begin
        drain <= drain + 4'd1;
        if (final_stage) begin
          if (drain == DRAIN_CYCLES) begin
            running <= 1'b0;
            finished <= 1'b1;
          end
        end else if (drain == DRAIN_CYCLES - 4'd1) begin
          issuing <= 1'b1;
          if (inverse_stage && stage == last_stage) begin
            inverse_stage <= 1'b0;
            stage <= 4'd0;
            pair <= 4'd0;
          end else begin
            stage <= stage + 4'd1;
            pair <= inverse_stage ? pair - 4'd1 : pair + 4'd1;
          end
        end
      end
    end
  end

  // Pipeline valid, index 1 at the read pins to 8 at the lane outputs
  reg [8:1] valid;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 8'd0;
    end else begin
      valid <= {valid[7:1], issuing};
    end
  end

  // Write count
  reg [9:0] written;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written <= 10'd0;
    end else if (valid[8]) begin
      written <= (written == last_count) ? 10'd0 : written + 10'd1;
    end
  end

  assign busy = running;
  assign done = finished;
  assign inverse = inverse_stage;
  assign pair_bit = pair;
  assign ramp = pair == 4'd0;
  assign halve = stage[0];
  assign issue = issuing;
  assign issue_count = count;
  assign capture_valid = valid[3];
  assign write_valid = valid[8];
  assign write_count = written;

endmodule
