diff -ruN a/rtl/ici.v b/rtl/ici.v
--- a/rtl/ici.v
+++ b/rtl/ici.v
@@ -162,6 +162,7 @@
   wire [1:0]  guard;
   wire [19:0] idle_limit;
   wire [7:0]  threshold;
+  wire        erase;
   wire        twiddle_write;
   wire [8:0]  twiddle_index;
   wire [31:0] twiddle_data;
@@ -193,6 +194,7 @@
     .guard             (guard),
     .idle_limit        (idle_limit),
     .threshold         (threshold),
+    .erase             (erase),
     .twiddle_write     (twiddle_write),
     .twiddle_index     (twiddle_index),
     .twiddle_data      (twiddle_data),
@@ -591,6 +593,8 @@
     .clk          (output_clk),
     .reset_n      (reset_n),
     .mode_8k      (mode_8k),
+    .threshold    (threshold),
+    .erase        (erase),
     .last_carrier (last_carrier[11:0]),
     .start        (output_start),
     .hold         (derivative_reading),
diff -ruN a/rtl/ici_control.v b/rtl/ici_control.v
--- a/rtl/ici_control.v
+++ b/rtl/ici_control.v
@@ -28,6 +28,7 @@
   output wire [1:0]  guard,
   output wire [19:0] idle_limit,
   output wire [7:0]  threshold,
+  output wire        erase,
 
   // Twiddle load
   output wire        twiddle_write,
@@ -98,6 +99,7 @@
   reg [1:0]  guard_q;
   reg [19:0] idle_limit_q;
   reg [7:0]  threshold_q;
+  reg        erase_q;
   reg [9:0]  twiddle_count_q;
 
   wire twiddle_valid = twiddle_count_q[9];
@@ -174,7 +176,7 @@
     end else if (select_bist_result) begin
       data_next[11:0] = bist_result;
     end else if (select_threshold) begin
-      data_next[7:0] = threshold_q;
+      data_next[8:0] = {erase_q, threshold_q};
     end else begin
       error_next = 1'b1;
     end
@@ -237,6 +239,16 @@
     end
   end
 
+  // ERASE is on the free clock, not on the register gate, because the
+  // metal revision holds it in a spare flop on clk.
+  always @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      erase_q <= 1'b0;
+    end else if (write_threshold) begin
+      erase_q <= request_data[8];
+    end
+  end
+
   // Twiddle load. The count is the number of words written in order since
   // word 0, and reaches 512 when the tables are complete.
   reg        twiddle_write_q;
@@ -303,6 +315,7 @@
   assign guard = guard_q;
   assign idle_limit = idle_limit_q;
   assign threshold = threshold_q;
+  assign erase = erase_q;
 
   assign twiddle_write = twiddle_write_q;
   assign twiddle_index = twiddle_index_q;
diff -ruN a/rtl/ici_output.v b/rtl/ici_output.v
--- a/rtl/ici_output.v
+++ b/rtl/ici_output.v
@@ -9,6 +9,8 @@
 
   // Configuration, stable while running
   input  wire        mode_8k,
+  input  wire [7:0]  threshold,
+  input  wire        erase,
   input  wire [11:0] last_carrier,
 
   // Symbol reads from the buffers
@@ -355,11 +357,16 @@
   wire [12:0] z_re = stage11_zero ? 13'd0 : saturate13(shifted_re);
   wire [12:0] z_im = stage11_zero ? 13'd0 : saturate13(shifted_im);
 
+  // Weak carriers erased: CSI below THRESHOLD goes out as zero
+  wire [7:0]  csi = stage11_tag[15:8];
+  wire        erased = erase & (csi < threshold);
+  wire [15:0] fifo_tag = {csi & {8{~erased}}, stage11_tag[7:0]};
+
   ici_output_fifo u_fifo (
     .clk        (clk),
     .reset_n    (reset_n),
     .write      (stage11_valid),
-    .write_data ({z_re, z_im, stage11_tag}),
+    .write_data ({z_re, z_im, fifo_tag}),
     .dm_valid   (dm_valid),
     .dm_ready   (dm_ready),
     .dm_data    (dm_data)
diff -ruN a/rtl/ici_registers.v b/rtl/ici_registers.v
--- a/rtl/ici_registers.v
+++ b/rtl/ici_registers.v
@@ -36,7 +36,7 @@
   input  wire [31:0] response_data
 );
 
-  localparam [31:0] IDENTIFIER = 32'h49434905;
+  localparam [31:0] IDENTIFIER = 32'h49434906;
 
   // Synchronizers
   wire acknowledge_seen;
