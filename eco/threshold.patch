diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 06:56:40.361533331 +0000
+++ b/model/gen_cases.py	2026-12-25 06:58:15.922156491 +0000
@@ -30,6 +30,7 @@
     gap: Optional[int] = None
     directed: bool = False
     ties: bool = False
+    threshold: int = 0
 
 
 CASES = (
@@ -40,6 +41,8 @@
     Case('gap_2k', model.MODE_2K, model.QAM64, 1, 5, 105, gap=1),
     Case('twiddle_4k', model.MODE_4K, model.QAM64, 0, 3, 106, directed=True),
     Case('slicer_2k', model.MODE_2K, model.QAM64, 3, 3, 107, ties=True),
+    Case('threshold_2k', model.MODE_2K, model.QAM64, 2, 4, 108, threshold=24),
+    Case('threshold_4k', model.MODE_4K, model.QAM16, 0, 3, 109, unused_bits=True, threshold=18),
 )
 
 # Directed twiddle case. The derivative pass writes T u into bin b and -T u
@@ -163,7 +166,12 @@
         words = [symbol.words for symbol in symbols]
     breaks = () if case.gap is None else (case.gap,)
     output, cancelled = model.symbol_stream(words, breaks, case.mode, case.constellation,
-                                            case.guard, table)
+                                            case.guard, table, case.threshold)
+    if case.threshold:
+        unthresholded, _ = model.symbol_stream(words, breaks, case.mode, case.constellation,
+                                               case.guard, table)
+        if unthresholded == output:
+            raise ValueError(f'{case.name}: threshold {case.threshold} changes no output word')
     return words, output, cancelled
 
 
@@ -178,7 +186,7 @@
     write_lines(folder / 'dm.hex', output, 11)
     header = [case.mode, case.constellation, case.guard, case.count,
               model.CARRIERS[case.mode], cancelled,
-              NO_GAP if case.gap is None else case.gap]
+              NO_GAP if case.gap is None else case.gap, case.threshold]
     header += [0] * (CASE_LINES - len(header))
     write_lines(folder / 'case.hex', header, 4)
     return cancelled
@@ -241,7 +249,7 @@
      - index (from 0) of the symbol after which the testbench must leave the
        equalizer idle for longer than IDLE_LIMIT, ``ffff`` for none
    * - 7
-     - 0
+     - THRESHOLD, written while the canceller is stopped before the start
 
 The expected output assumes that the symbols of a case are sent in one run
 from a start, with the twiddle tables holding ``twiddle.hex``, and that the
@@ -281,6 +289,8 @@
     'gap_2k': 'idle gap after symbol 1, so symbol 2 is a first symbol',
     'twiddle_4k': 'directed, see below',
     'slicer_2k': 'directed, see below',
+    'threshold_2k': 'THRESHOLD 24, about a quarter of the carriers below it',
+    'threshold_4k': 'THRESHOLD 18, about half of the carriers below it, unused decision bits random',
 }
 
 README_TAIL = """
diff -ruN a/model/ici_model.py b/model/ici_model.py
--- a/model/ici_model.py	2026-12-25 06:56:40.361593203 +0000
+++ b/model/ici_model.py	2026-12-25 06:58:00.949652027 +0000
@@ -123,12 +123,17 @@
 
 # Derivative pass
 
-def derivative(words_prev, words_next, words_now, constellation, mode):
-    """Work RAM contents after the derivative pass of symbol n."""
+def derivative(words_prev, words_next, words_now, constellation, mode, threshold=0):
+    """Work RAM contents after the derivative pass of symbol n.
+
+    A carrier whose CSI is below the threshold leaves its bin at zero.
+    """
     size, _ = transform_size(mode)
     work = [0] * size
     for c, word in enumerate(words_now):
         now = unpack_carrier(word)
+        if now.csi < threshold:
+            continue
         prev = unpack_carrier(words_prev[c])
         following = unpack_carrier(words_next[c])
         diff_re = following.h_re - prev.h_re
@@ -286,10 +291,15 @@
             slice_axis(p_im, energy, constellation))
 
 
-def writeback(word, ici, constellation, mode):
-    """New buffer word of a carrier from its work RAM word after the FFT."""
+def writeback(word, ici, constellation, mode, threshold=0):
+    """New buffer word of a carrier from its work RAM word after the FFT.
+
+    A carrier whose CSI is below the threshold keeps Y and its decision.
+    """
     _, stages = transform_size(mode)
     carrier = unpack_carrier(word)
+    if carrier.csi < threshold:
+        return word
     ici_re, ici_im = unpack_sample(ici)
     y_re = saturate(carrier.y_re - round_shift(ici_re, 16 - stages), 12)
     y_im = saturate(carrier.y_im - round_shift(ici_im, 16 - stages), 12)
@@ -334,11 +344,11 @@
 
 # Symbol stream
 
-def cancel_symbol(words_prev, words_now, words_next, mode, constellation, guard, table):
+def cancel_symbol(words_prev, words_now, words_next, mode, constellation, guard, table, threshold=0):
     """Buffer words of symbol n after its iteration."""
-    work = derivative(words_prev, words_next, words_now, constellation, mode)
+    work = derivative(words_prev, words_next, words_now, constellation, mode, threshold)
     work = transform(work, mode, guard, table)
-    return [writeback(word, work[c], constellation, mode) for c, word in enumerate(words_now)]
+    return [writeback(word, work[c], constellation, mode, threshold) for c, word in enumerate(words_now)]
 
 
 def stream_roles(count, breaks):
@@ -356,7 +366,7 @@
     return roles
 
 
-def symbol_stream(symbols, breaks, mode, constellation, guard, table):
+def symbol_stream(symbols, breaks, mode, constellation, guard, table, threshold=0):
     """Demapper words and count of cancelled symbols for a list of symbols."""
     output = []
     if mode == MODE_8K:
@@ -368,6 +378,6 @@
     for n, words in enumerate(symbols):
         if roles[n]:
             words = cancel_symbol(symbols[n - 1], words, symbols[n + 1],
-                                  mode, constellation, guard, table)
+                                  mode, constellation, guard, table, threshold)
         output.extend(output_word(word) for word in words)
     return output, sum(roles)
diff -ruN a/rtl/ici.v b/rtl/ici.v
--- a/rtl/ici.v	2026-12-25 06:56:40.353568416 +0000
+++ b/rtl/ici.v	2026-12-25 06:57:08.859857304 +0000
@@ -160,6 +160,7 @@
   wire [1:0]  constellation;
   wire [1:0]  guard;
   wire [19:0] idle_limit;
+  wire [7:0]  threshold;
   wire        twiddle_write;
   wire [8:0]  twiddle_index;
   wire [31:0] twiddle_data;
@@ -189,6 +190,7 @@
     .constellation     (constellation),
     .guard             (guard),
     .idle_limit        (idle_limit),
+    .threshold         (threshold),
     .twiddle_write     (twiddle_write),
     .twiddle_index     (twiddle_index),
     .twiddle_data      (twiddle_data),
@@ -437,6 +439,8 @@
   wire [21:0] newest_odd_channel;
   wire [7:0]  work_even_tag;
   wire [7:0]  work_odd_tag;
+  wire        work_even_below;
+  wire        work_odd_below;
 
   ici_buffers u_buffers (
     .clk                     (buffers_clk),
@@ -457,6 +461,9 @@
     .newest_odd_channel      (newest_odd_channel),
     .work_even_tag           (work_even_tag),
     .work_odd_tag            (work_odd_tag),
+    .threshold               (threshold),
+    .work_even_below         (work_even_below),
+    .work_odd_below          (work_odd_below),
     .writeback_read          (writeback_read),
     .writeback_read_carrier  (writeback_read_carrier),
     .writeback_write         (writeback_write),
@@ -499,6 +506,8 @@
     .newest_odd_channel  (newest_odd_channel),
     .work_even_tag       (work_even_tag),
     .work_odd_tag        (work_odd_tag),
+    .work_even_below     (work_even_below),
+    .work_odd_below      (work_odd_below),
     .derivative_write    (derivative_write),
     .derivative_address  (derivative_address),
     .derivative_even     (derivative_even),
@@ -559,6 +568,7 @@
     .mode_4k       (mode_4k),
     .constellation (constellation),
     .last_carrier  (last_carrier[11:0]),
+    .threshold     (threshold),
     .start         (writeback_start),
     .busy          (writeback_busy),
     .done          (writeback_done),
diff -ruN a/rtl/ici_buffers.v b/rtl/ici_buffers.v
--- a/rtl/ici_buffers.v	2026-12-25 06:56:40.355661856 +0000
+++ b/rtl/ici_buffers.v	2026-12-25 06:57:01.840289437 +0000
@@ -29,6 +29,9 @@
   output reg  [21:0] newest_odd_channel,
   output reg  [7:0]  work_even_tag,
   output reg  [7:0]  work_odd_tag,
+  input  wire [7:0]  threshold,
+  output reg         work_even_below,
+  output reg         work_odd_below,
 
   // Write-back in the work buffer
   input  wire        writeback_read,
@@ -303,13 +306,15 @@
     end
   endfunction
 
-  // Channel estimates and carrier tags of the six macros
+  // Channel estimates, CSI and carrier tags of the six macros
   wire [131:0] channels;
+  wire [47:0]  csi;
   wire [47:0]  tags;
   genvar m;
   generate
     for (m = 0; m < 6; m = m + 1) begin : g_field
       assign channels[22*m +: 22] = capture[62*m + 16 +: 22];
+      assign csi[8*m +: 8] = capture[62*m + 8 +: 8];
       assign tags[8*m +: 8] = capture[62*m +: 8];
     end
   endgenerate
@@ -320,6 +325,8 @@
   wire [21:0] newest_odd_next = select_channel(channels, newest_buffer, 1'b1);
   wire [7:0]  work_even_tag_next = select_tag(tags, work_buffer, 1'b0);
   wire [7:0]  work_odd_tag_next = select_tag(tags, work_buffer, 1'b1);
+  wire        work_even_below_next = select_tag(csi, work_buffer, 1'b0) < threshold;
+  wire        work_odd_below_next = select_tag(csi, work_buffer, 1'b1) < threshold;
   wire [61:0] work_even = select(capture, work_buffer, 1'b0);
   wire [61:0] work_odd = select(capture, work_buffer, 1'b1);
   wire [61:0] output_next = select(capture, output_select2[2:1], output_select2[0]);
@@ -333,6 +340,8 @@
       newest_odd_channel <= 22'd0;
       work_even_tag <= 8'd0;
       work_odd_tag <= 8'd0;
+      work_even_below <= 1'b0;
+      work_odd_below <= 1'b0;
       writeback_word <= 62'd0;
       output_word <= 62'd0;
     end else begin
@@ -342,6 +351,8 @@
       newest_odd_channel <= newest_odd_next;
       work_even_tag <= work_even_tag_next;
       work_odd_tag <= work_odd_tag_next;
+      work_even_below <= work_even_below_next;
+      work_odd_below <= work_odd_below_next;
       writeback_word <= writeback_parity[2] ? work_odd : work_even;
       output_word <= output_next;
     end
diff -ruN a/rtl/ici_control.v b/rtl/ici_control.v
--- a/rtl/ici_control.v	2026-12-25 06:56:40.353756398 +0000
+++ b/rtl/ici_control.v	2026-12-25 06:57:01.839889859 +0000
@@ -26,6 +26,7 @@
   output wire [1:0]  constellation,
   output wire [1:0]  guard,
   output wire [19:0] idle_limit,
+  output wire [7:0]  threshold,
 
   // Twiddle load
   output wire        twiddle_write,
@@ -53,6 +54,7 @@
   localparam [9:0] ITERATION_WORD = 10'h004;
   localparam [9:0] SYMBOLS_WORD = 10'h005;
   localparam [9:0] BIST_RESULT_WORD = 10'h006;
+  localparam [9:0] THRESHOLD_WORD = 10'h007;
 
   localparam [1:0] MODE_8K = 2'd2;
   localparam [19:0] IDLE_LIMIT_RESET = 20'h20000;
@@ -94,6 +96,7 @@
   reg [1:0]  constellation_q;
   reg [1:0]  guard_q;
   reg [19:0] idle_limit_q;
+  reg [7:0]  threshold_q;
   reg [9:0]  twiddle_count_q;
 
   wire twiddle_valid = twiddle_count_q[9];
@@ -105,6 +108,7 @@
   wire select_iteration = request_address == ITERATION_WORD;
   wire select_symbols = request_address == SYMBOLS_WORD;
   wire select_bist_result = request_address == BIST_RESULT_WORD;
+  wire select_threshold = request_address == THRESHOLD_WORD;
   wire select_twiddle = request_address[9];
 
   // CONTROL rules. The canceller counts as stopped only with enable clear,
@@ -136,6 +140,8 @@
         error_next = ~control_allowed;
       end else if (select_twiddle) begin
         error_next = ~twiddle_allowed;
+      end else if (select_threshold) begin
+        error_next = ~halted;
       end else if (!select_idle_limit) begin
         error_next = 1'b1;
       end
@@ -152,6 +158,8 @@
       data_next = {symbols_cancelled, symbols_sent};
     end else if (select_bist_result) begin
       data_next[11:0] = bist_result;
+    end else if (select_threshold) begin
+      data_next[7:0] = threshold_q;
     end else begin
       error_next = 1'b1;
     end
@@ -173,6 +181,7 @@
   wire write_control = access & request_write & select_control & control_allowed;
   wire write_idle_limit = access & request_write & select_idle_limit;
   wire write_twiddle = access & request_write & select_twiddle & twiddle_allowed;
+  wire write_threshold = access & request_write & select_threshold & halted;
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -203,6 +212,16 @@
     end
   end
 
+  // The derivative pass and the write-back of one iteration must see the same
+  // threshold, so a write is refused unless the canceller is stopped.
+  always @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      threshold_q <= 8'd0;
+    end else if (write_threshold) begin
+      threshold_q <= request_data[7:0];
+    end
+  end
+
   // Twiddle load. The count is the number of words written in order since
   // word 0, and reaches 512 when the tables are complete.
   reg        twiddle_write_q;
@@ -247,6 +266,7 @@
   assign constellation = constellation_q;
   assign guard = guard_q;
   assign idle_limit = idle_limit_q;
+  assign threshold = threshold_q;
 
   assign twiddle_write = twiddle_write_q;
   assign twiddle_index = twiddle_index_q;
diff -ruN a/rtl/ici_derivative.v b/rtl/ici_derivative.v
--- a/rtl/ici_derivative.v	2026-12-25 06:56:40.355549225 +0000
+++ b/rtl/ici_derivative.v	2026-12-25 06:57:01.840578358 +0000
@@ -1,7 +1,8 @@
 // Derivative unit: D2 = H(n+1) - H(n-1) times the point of symbol n's decision.
 // It reads carriers 2a and 2a+1 of all three buffers in one cycle for a = 0 to
 // N/2-1 and writes bins 2a and 2a+1 of the work RAM seven cycles later. Bins
-// at or beyond K are written as zero, and their carriers are not read.
+// at or beyond K are written as zero, and their carriers are not read. A bin
+// whose carrier has a CSI below the threshold is written as zero too.
 module ici_derivative (
   input  wire        clk,
   input  wire        reset_n,
@@ -27,6 +28,8 @@
   input  wire [21:0] newest_odd_channel,
   input  wire [7:0]  work_even_tag,
   input  wire [7:0]  work_odd_tag,
+  input  wire        work_even_below,
+  input  wire        work_odd_below,
 
   // Work RAM writes
   output wire        derivative_write,
@@ -83,7 +86,7 @@
     .clk            (clk),
     .reset_n        (reset_n),
     .constellation  (constellation),
-    .in_symbol      (tag_even[3]),
+    .in_symbol      (tag_even[3] & ~work_even_below),
     .newest_channel (newest_even_channel),
     .kept_channel   (kept_even_channel),
     .work_tag       (work_even_tag),
@@ -94,7 +97,7 @@
     .clk            (clk),
     .reset_n        (reset_n),
     .constellation  (constellation),
-    .in_symbol      (tag_odd[3]),
+    .in_symbol      (tag_odd[3] & ~work_odd_below),
     .newest_channel (newest_odd_channel),
     .kept_channel   (kept_odd_channel),
     .work_tag       (work_odd_tag),
diff -ruN a/rtl/ici_subtract.v b/rtl/ici_subtract.v
--- a/rtl/ici_subtract.v	2026-12-25 06:56:40.355984360 +0000
+++ b/rtl/ici_subtract.v	2026-12-25 06:57:08.860584065 +0000
@@ -2,7 +2,8 @@
 // Carrier c is read from the work buffer and its ICI from the work RAM in the
 // same cycle, and the word is written back nine cycles later. The length is
 // odd, so the even and odd macros alternate between read and write. The slicer
-// compares 2048 P with multiples of kq E, which needs no divider.
+// compares 2048 P with multiples of kq E, which needs no divider. A carrier
+// whose CSI is below the threshold keeps its Y and its decision.
 module ici_subtract (
   input  wire        clk,
   input  wire        reset_n,
@@ -11,6 +12,7 @@
   input  wire        mode_4k,
   input  wire [1:0]  constellation,
   input  wire [11:0] last_carrier,
+  input  wire [7:0]  threshold,
 
   // Pass control
   input  wire        start,
@@ -95,6 +97,10 @@
   wire signed [5:0] h_im_high = h_im[10:5];
   wire signed [5:0] h_im_low = $signed({1'b0, h_im[4:0]});
 
+  // The threshold changes only while stopped, so stage 5 compares again
+  // instead of carrying a flag down the pipeline.
+  wire kept = word[15:8] < threshold;
+
   reg               stage1_valid;
   reg signed [11:0] stage1_y_re;
   reg signed [11:0] stage1_y_im;
@@ -116,8 +122,8 @@
       hh_im_low <= 17'sd0;
     end else begin
       stage1_valid <= tag_valid[3];
-      stage1_y_re <= y_new_re;
-      stage1_y_im <= y_new_im;
+      stage1_y_re <= kept ? y_re : y_new_re;
+      stage1_y_im <= kept ? y_im : y_new_im;
       stage1_rest <= word[37:0];
       hh_re_high <= h_re * h_re_high;
       hh_re_low <= h_re * h_re_low;
@@ -312,6 +318,7 @@
   wire [2:0] decision_re = slice(constellation, sign_re, above1_re, above2_re, above3_re);
   wire [2:0] decision_im = slice(constellation, sign_im, above1_im, above2_im, above3_im);
   wire is_data = stage4_word[7:6] == 2'd0;
+  wire decision_kept = stage4_word[15:8] < threshold;
 
   reg        stage5_valid;
   reg [61:0] stage5_word;
@@ -322,7 +329,7 @@
       stage5_word <= 62'd0;
     end else begin
       stage5_valid <= stage4_valid;
-      if (is_data) begin
+      if (is_data && !decision_kept) begin
         stage5_word <= {stage4_word[61:6], decision_re, decision_im};
       end else begin
         stage5_word <= stage4_word;
diff -ruN a/tb/ici_tb.sv b/tb/ici_tb.sv
--- a/tb/ici_tb.sv	2026-12-25 08:57:36.802880632 +0000
+++ b/tb/ici_tb.sv	2026-12-25 08:57:55.327332573 +0000
@@ -11,6 +11,7 @@
   localparam logic [11:0] ITERATION_ADDRESS   = 12'h010;
   localparam logic [11:0] SYMBOLS_ADDRESS     = 12'h014;
   localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h018;
+  localparam logic [11:0] THRESHOLD_ADDRESS   = 12'h01C;
   localparam logic [11:0] TWIDDLE_ADDRESS     = 12'h800;
 
   localparam logic [31:0] ID_VALUE         = 32'h4943_4901;
@@ -229,6 +230,7 @@
   int case_carriers;
   int case_cancelled;
   int case_gap;
+  int case_threshold;
 
   function automatic int carriers_of_mode(input int mode);
     case (mode)
@@ -276,7 +278,7 @@
     for (int i = 0; i < 8; i++)
       case_fields[i] = {1'b1, 32'h0};
     $readmemh(path, case_fields);
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       if (case_fields[i][32] !== 1'b0) begin
         fail($sformatf("%s has no field %0d", path, i));
         finish_bench();
@@ -288,9 +290,10 @@
     case_carriers = int'(case_fields[4][31:0]);
     case_cancelled = int'(case_fields[5][31:0]);
     case_gap = (case_fields[6][31:0] >= 32'(case_symbols)) ? -1 : int'(case_fields[6][31:0]);
+    case_threshold = int'(case_fields[7][31:0]);
     if (case_mode > MODE_8K || case_constellation > 2 || case_guard > 3
         || case_carriers != carriers_of_mode(case_mode) || case_symbols < 1 || case_symbols > MAX_SYMBOLS
-        || case_symbols * case_carriers >= MAX_WORDS) begin
+        || case_symbols * case_carriers >= MAX_WORDS || case_threshold > 255) begin
       fail($sformatf("%s holds a case that the bench cannot run: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d",
                      path, case_mode, case_constellation, case_guard, case_symbols, case_carriers));
       finish_bench();
@@ -306,8 +309,16 @@
       fail($sformatf("%s/eq.hex does not hold exactly %0d words", name, words));
     if (dm_words[words - 1][63:42] !== 22'h0 || dm_words[words][63:62] !== 2'b11)
       fail($sformatf("%s/dm.hex does not hold exactly %0d words", name, words));
-    note($sformatf("case %s: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d carriers, %0d cancelled, gap after %0d",
-                   name, case_mode, case_constellation, case_guard, case_symbols, case_carriers, case_cancelled, case_gap));
+    note($sformatf("case %s: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d carriers, %0d cancelled, gap after %0d, threshold %0d",
+                   name, case_mode, case_constellation, case_guard, case_symbols, case_carriers, case_cancelled, case_gap,
+                   case_threshold));
+  endtask
+
+  task automatic expect_case_mode(input int mode);
+    if (case_mode != mode) begin
+      fail($sformatf("%s is a case of mode %0d, and this run needs mode %0d", case_name, case_mode, mode));
+      finish_bench();
+    end
   endtask
 
   // APB master. One access at a time, as APB allows.
@@ -839,6 +850,7 @@
     apb_expect(ITERATION_ADDRESS, 32'h0, '1, what);
     apb_expect(SYMBOLS_ADDRESS, 32'h0, '1, what);
     apb_expect(BIST_RESULT_ADDRESS, 32'h0, '1, what);
+    apb_expect(THRESHOLD_ADDRESS, 32'h0, '1, what);
   endtask
 
   task automatic configure(input int mode, input int constellation, input int guard);
@@ -897,6 +909,8 @@
   // Checks that a pass of the case gives every word, with the canceller
   // started before the first symbol and stopped after the last.
   task automatic run_case(input string what);
+    apb_write(THRESHOLD_ADDRESS, 32'(case_threshold), "threshold while stopped");
+    apb_expect(THRESHOLD_ADDRESS, 32'(case_threshold), '1, "threshold while stopped");
     configure(case_mode, case_constellation, case_guard);
     start_canceller(what);
     begin_pass();
@@ -918,7 +932,7 @@
       fail($sformatf("ITERATION is %0d after %s, expected 1 to %0d", iteration, what, limit));
   endtask
 
-  // Workload: 4K symbols paced as the equalizer sends them
+  // Workload: 4K symbols paced as the equalizer sends them, from workload_4k or +case
   longint figure_cycles = 0;
 
   task automatic check_iterations();
@@ -957,12 +971,18 @@
   endtask
 
   task automatic test_workload();
-    load_case("workload_4k");
+    string name;
+    if (!$value$plusargs("case=%s", name))
+      name = "workload_4k";
+    load_case(name);
+    expect_case_mode(MODE_4K);
     watchdog_cycles = longint'(case_symbols + 4) * SYMBOL_CYCLES_4K;
     power_on_reset();
     check_reset_registers("after power-on reset");
     load_twiddles();
     expect_twiddle_valid(1'b1, "after the table load");
+    apb_write(THRESHOLD_ADDRESS, 32'(case_threshold), "threshold while stopped");
+    apb_expect(THRESHOLD_ADDRESS, 32'(case_threshold), '1, "threshold while stopped");
     configure(case_mode, case_constellation, case_guard);
     start_canceller("workload start");
     begin_pass();
@@ -981,7 +1001,7 @@
                      first_dm_cycle[0] - last_eq_cycle[0], FIRST_ALLOWANCE));
     stop_canceller(2 * SYMBOL_CYCLES_4K, "workload stop");
     wait_output(pass_words, 100_000);
-    end_pass("workload_4k paced");
+    end_pass({name, " paced"});
     check_symbols("after the workload");
     $display("FIGURE iter_cycles_4k %0d", figure_cycles);
     if (figure_cycles == 0)
@@ -990,21 +1010,30 @@
       fail($sformatf("iteration figure %0d is above %0d cycles", figure_cycles, ITERATION_LIMIT_4K));
   endtask
 
-  // 2K QPSK, 4K 16-QAM with pilots and 2K 64-QAM on the slicer thresholds, back to back
+  // 2K QPSK, 4K 16-QAM with pilots and 2K 64-QAM on the slicer thresholds, back to back.
+  // +case_2k and +case_4k name other cases in place of the first two.
   task automatic test_modes();
+    string name_2k;
+    string name_4k;
+    if (!$value$plusargs("case_2k=%s", name_2k))
+      name_2k = "qpsk_2k";
+    if (!$value$plusargs("case_4k=%s", name_4k))
+      name_4k = "qam16_4k";
     watchdog_cycles = 2_500_000;
     power_on_reset();
     check_reset_registers("after power-on reset");
     load_twiddles();
     expect_twiddle_valid(1'b1, "after the table load");
-    load_case("qpsk_2k");
-    run_case("qpsk_2k back to back");
-    check_iteration_limit("qpsk_2k");
-    check_symbols("after qpsk_2k");
-    load_case("qam16_4k");
-    run_case("qam16_4k back to back");
-    check_iteration_limit("qam16_4k");
-    check_symbols("after qam16_4k");
+    load_case(name_2k);
+    expect_case_mode(MODE_2K);
+    run_case({name_2k, " back to back"});
+    check_iteration_limit(name_2k);
+    check_symbols({"after ", name_2k});
+    load_case(name_4k);
+    expect_case_mode(MODE_4K);
+    run_case({name_4k, " back to back"});
+    check_iteration_limit(name_4k);
+    check_symbols({"after ", name_4k});
     load_case("slicer_2k");
     run_case("slicer_2k back to back");
     check_symbols("after slicer_2k");
@@ -1073,7 +1102,7 @@
   task automatic check_register_errors();
     apb_result_t result;
     logic [31:0] data;
-    apb_read_refused(12'h01C, "unlisted offset");
+    apb_read_refused(12'h020, "unlisted offset");
     apb_read_refused(12'h400, "unlisted offset");
     apb_read_refused(12'h7FC, "unlisted offset");
     apb_write_refused(12'h020, 32'hFFFF_FFFF, "unlisted offset");
@@ -1127,6 +1156,8 @@
     apb_write_refused(CONTROL_ADDRESS, control_value(mode, constellation, (guard + 1) % 4, 1'b1), "guard change while running");
     apb_write_refused(CONTROL_ADDRESS, control_value((mode + 1) % 3, constellation, guard, 1'b0), "stop with a mode change");
     apb_write_refused(TWIDDLE_ADDRESS + 12'h40, 32'h0, "table write while running");
+    apb_write_refused(THRESHOLD_ADDRESS, 32'hA5, "threshold write while running");
+    apb_expect(THRESHOLD_ADDRESS, 32'(case_threshold), '1, "threshold after a refused write");
 
     // Either answer is taken to a write of the running value
     apb_transfer(1'b1, CONTROL_ADDRESS, control_setting | 32'h1, 4'hF, result);
@@ -2023,6 +2054,61 @@
       fail("bist_done fell without a new test");
   endtask
 
+  // THRESHOLD, written while stopped and refused while running
+  task automatic test_threshold();
+    apb_result_t result;
+    watchdog_cycles = 3_000_000;
+    power_on_reset();
+    check_reset_registers("after power-on reset");
+    apb_write(THRESHOLD_ADDRESS, 32'hFFFF_FF5A, "unlisted bits");
+    apb_expect(THRESHOLD_ADDRESS, 32'h5A, '1, "unlisted bits read 0");
+    apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h33, 4'b1110, result);
+    check_response(result, 1'b1, THRESHOLD_ADDRESS, 1'b1, "apb_pstrb 1110");
+    apb_expect(THRESHOLD_ADDRESS, 32'h5A, '1, "after a write with partial strobes");
+    load_twiddles();
+    expect_twiddle_valid(1'b1, "after the table load");
+
+    // One write while stopped, one refused in mid-symbol
+    load_case("threshold_2k");
+    apb_write(THRESHOLD_ADDRESS, 32'(case_threshold), "threshold while stopped");
+    apb_expect(THRESHOLD_ADDRESS, 32'(case_threshold), '1, "threshold while stopped");
+    configure(case_mode, case_constellation, case_guard);
+    start_canceller("threshold_2k start");
+    begin_pass();
+    fork
+      drive_symbols(0, case_symbols - 1);
+      begin
+        wait_words_accepted(case_carriers + case_carriers / 2, 200_000);
+        apb_write_refused(THRESHOLD_ADDRESS, 32'(case_threshold ^ 8'hFF), "threshold write while running");
+        apb_expect(THRESHOLD_ADDRESS, 32'(case_threshold), '1, "after a refused write while running");
+      end
+    join
+    stop_canceller(200_000, "threshold_2k stop");
+    wait_output(pass_words, 100_000);
+    end_pass("threshold_2k");
+    check_symbols("after threshold_2k");
+
+    load_case("threshold_4k");
+    run_case("threshold_4k");
+    check_symbols("after threshold_4k");
+
+    // Zero again gives the result of the base revision
+    load_case("qpsk_2k");
+    run_case("qpsk_2k after a threshold");
+    check_symbols("after qpsk_2k");
+
+    // presetn alone keeps the value, rst_n clears it
+    apb_write(THRESHOLD_ADDRESS, 32'hC3, "threshold before the resets");
+    pulse_presetn(RESET_MIN_NS);
+    settle_after_reset();
+    apb_expect(THRESHOLD_ADDRESS, 32'hC3, '1, "threshold after presetn alone");
+    #(3.3);
+    pulse_rst_n(RESET_MIN_NS);
+    forget_counts();
+    settle_after_reset();
+    check_reset_registers("after rst_n");
+  endtask
+
   // Run selection
   initial begin
     int seed;
@@ -2043,6 +2129,7 @@
       "twiddle":  test_twiddle();
       "bist":     test_bist();
       "symbols":  test_symbols();
+      "threshold": test_threshold();
       default:    fail($sformatf("no test named %s", test_name));
     endcase
     finish_bench();
