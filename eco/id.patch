diff -ruN a/rtl/ici_registers.v b/rtl/ici_registers.v
--- a/rtl/ici_registers.v
+++ b/rtl/ici_registers.v
@@ -35,7 +35,7 @@
   input  wire [31:0] response_data
 );
 
-  localparam [31:0] IDENTIFIER = 32'h49434901;
+  localparam [31:0] IDENTIFIER = 32'h49434902;
 
   // Synchronizers
   wire acknowledge_seen;
diff -ruN a/tb/ici_tb.sv b/tb/ici_tb.sv
--- a/tb/ici_tb.sv
+++ b/tb/ici_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] THRESHOLD_ADDRESS   = 12'h01C;
   localparam logic [11:0] TWIDDLE_ADDRESS     = 12'h800;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4943_4901;
+  localparam logic [31:0] ID_VALUE         = 32'h4943_4902;
   localparam logic [31:0] IDLE_LIMIT_RESET = 32'h0002_0000;
   localparam logic [31:0] STATUS_RESET     = 32'h0000_0002;
 
