// Demapper FIFO of sixteen words behind a registered output word
module ici_output_fifo (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        write,
  input  wire [41:0] write_data,

  output wire        dm_valid,
  input  wire        dm_ready,
  output wire [41:0] dm_data
);

  reg [41:0] storage [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  count;
  reg        out_valid;
  reg [41:0] out_data;

  wire out_free = !out_valid || dm_ready;
  wire from_storage = out_free && (count != 5'd0);
  wire bypass = out_free && (count == 5'd0) && write;
  wire store = write && !bypass;

  // Storage, written only when the output word is busy or the storage holds older words
  integer index;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (index = 0; index < 16; index = index + 1) begin
        storage[index] <= 42'd0;
      end
    end else if (store) begin
      storage[write_pointer] <= write_data;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (store && !from_storage) begin
        count <= count + 5'd1;
      end else if (!store && from_storage) begin
        count <= count - 5'd1;
      end
    end
  end

  // Registered output word
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= 42'd0;
    end else if (out_free) begin
      if (from_storage) begin
        out_valid <= 1'b1;
        out_data <= storage[read_pointer];
      end else if (bypass) begin
        out_valid <= 1'b1;
        out_data <= write_data;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  assign dm_valid = out_valid;
  assign dm_data = out_data;

endmodule
