diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,6 +31,7 @@
     directed: bool = False
     ties: bool = False
     threshold: int = 0
+    erase: bool = False
 
 
 CASES = (
@@ -43,8 +44,14 @@
     Case('slicer_2k', model.MODE_2K, model.QAM64, 3, 3, 107, ties=True),
     Case('threshold_2k', model.MODE_2K, model.QAM64, 2, 4, 108, threshold=24),
     Case('threshold_4k', model.MODE_4K, model.QAM16, 0, 3, 109, unused_bits=True, threshold=18),
+    Case('erase_2k', model.MODE_2K, model.QAM64, 2, 4, 110, threshold=24, erase=True),
+    Case('erase_4k', model.MODE_4K, model.QAM16, 1, 3, 111, unused_bits=True, threshold=18, erase=True),
+    Case('erase_8k', model.MODE_8K, model.QPSK, 0, 2, 112, threshold=40, erase=True),
 )
 
+# ERASE is bit 8 of THRESHOLD
+ERASE = 0x100
+
 # Directed twiddle case. The derivative pass writes T u into bin b and -T u
 # into bin b + 2048, with u a random odd multiple of 45 degrees, so every
 # butterfly of the first IFFT stage multiplies a difference of close to full
@@ -166,7 +173,12 @@
         words = [symbol.words for symbol in symbols]
     breaks = () if case.gap is None else (case.gap,)
     output, cancelled = model.symbol_stream(words, breaks, case.mode, case.constellation,
-                                            case.guard, table, case.threshold)
+                                            case.guard, table, case.threshold, case.erase)
+    if case.erase:
+        kept, _ = model.symbol_stream(words, breaks, case.mode, case.constellation,
+                                      case.guard, table, case.threshold)
+        if kept == output:
+            raise ValueError(f'{case.name}: ERASE with threshold {case.threshold} erases no word')
     if case.threshold:
         unthresholded, _ = model.symbol_stream(words, breaks, case.mode, case.constellation,
                                                case.guard, table)
@@ -186,7 +198,8 @@
     write_lines(folder / 'dm.hex', output, 11)
     header = [case.mode, case.constellation, case.guard, case.count,
               model.CARRIERS[case.mode], cancelled,
-              NO_GAP if case.gap is None else case.gap, case.threshold]
+              NO_GAP if case.gap is None else case.gap,
+              case.threshold | (ERASE if case.erase else 0)]
     header += [0] * (CASE_LINES - len(header))
     write_lines(folder / 'case.hex', header, 4)
     return cancelled
@@ -249,7 +262,8 @@
      - index (from 0) of the symbol after which the testbench must leave the
        equalizer idle for longer than IDLE_LIMIT, ``ffff`` for none
    * - 7
-     - THRESHOLD, written while the canceller is stopped before the start
+     - THRESHOLD with ERASE in bit 8, written while the canceller is stopped
+       before the start
 
 The expected output assumes that the symbols of a case are sent in one run
 from a start, with the twiddle tables holding ``twiddle.hex``, and that the
@@ -291,6 +305,9 @@
     'slicer_2k': 'directed, see below',
     'threshold_2k': 'THRESHOLD 24, about a quarter of the carriers below it',
     'threshold_4k': 'THRESHOLD 18, about half of the carriers below it, unused decision bits random',
+    'erase_2k': 'THRESHOLD 24 with ERASE, CSI of the carriers below it sent as 0',
+    'erase_4k': 'THRESHOLD 18 with ERASE, unused decision bits random',
+    'erase_8k': 'pass-through, THRESHOLD 40 with ERASE',
 }
 
 README_TAIL = """
diff -ruN a/model/ici_model.py b/model/ici_model.py
--- a/model/ici_model.py
+++ b/model/ici_model.py
@@ -366,18 +366,28 @@
     return roles
 
 
-def symbol_stream(symbols, breaks, mode, constellation, guard, table, threshold=0):
+def erased(word, threshold):
+    """Demapper word with its CSI zeroed when the CSI is below the threshold."""
+    if (word >> 8) & 0xFF < threshold:
+        return word & ~(0xFF << 8)
+    return word
+
+
+def symbol_stream(symbols, breaks, mode, constellation, guard, table, threshold=0, erase=False):
     """Demapper words and count of cancelled symbols for a list of symbols."""
     output = []
     if mode == MODE_8K:
         for words in symbols:
             output.extend(output_word(word) for word in words)
-        return output, 0
-
-    roles = stream_roles(len(symbols), set(breaks))
-    for n, words in enumerate(symbols):
-        if roles[n]:
-            words = cancel_symbol(symbols[n - 1], words, symbols[n + 1],
-                                  mode, constellation, guard, table, threshold)
-        output.extend(output_word(word) for word in words)
-    return output, sum(roles)
+        cancelled = 0
+    else:
+        roles = stream_roles(len(symbols), set(breaks))
+        for n, words in enumerate(symbols):
+            if roles[n]:
+                words = cancel_symbol(symbols[n - 1], words, symbols[n + 1],
+                                      mode, constellation, guard, table, threshold)
+            output.extend(output_word(word) for word in words)
+        cancelled = sum(roles)
+    if erase:
+        output = [erased(word, threshold) for word in output]
+    return output, cancelled
diff -ruN a/tb/ici_tb.sv b/tb/ici_tb.sv
--- a/tb/ici_tb.sv
+++ b/tb/ici_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] THRESHOLD_ADDRESS   = 12'h01C;
   localparam logic [11:0] TWIDDLE_ADDRESS     = 12'h800;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4943_4905;
+  localparam logic [31:0] ID_VALUE         = 32'h4943_4906;
   localparam logic [31:0] IDLE_LIMIT_RESET = 32'h0002_0000;
   localparam logic [31:0] STATUS_RESET     = 32'h0000_0002;
 
@@ -293,7 +293,7 @@
     case_threshold = int'(case_fields[7][31:0]);
     if (case_mode > MODE_8K || case_constellation > 2 || case_guard > 3
         || case_carriers != carriers_of_mode(case_mode) || case_symbols < 1 || case_symbols > MAX_SYMBOLS
-        || case_symbols * case_carriers >= MAX_WORDS || case_threshold > 255) begin
+        || case_symbols * case_carriers >= MAX_WORDS || case_threshold > 511) begin
       fail($sformatf("%s holds a case that the bench cannot run: mode %0d, constellation %0d, guard %0d, %0d symbols of %0d",
                      path, case_mode, case_constellation, case_guard, case_symbols, case_carriers));
       finish_bench();
@@ -2054,17 +2054,22 @@
       fail("bist_done fell without a new test");
   endtask
 
+  // The metal revision's own test of ERASE
+  `include "erase_test.svh"
+
   // THRESHOLD, written while stopped and refused while running
+  localparam string ERASE_CASES [3] = '{"erase_2k", "erase_4k", "erase_8k"};
+
   task automatic test_threshold();
     apb_result_t result;
-    watchdog_cycles = 3_000_000;
+    watchdog_cycles = 4_500_000;
     power_on_reset();
     check_reset_registers("after power-on reset");
     apb_write(THRESHOLD_ADDRESS, 32'hFFFF_FF5A, "unlisted bits");
-    apb_expect(THRESHOLD_ADDRESS, 32'h5A, '1, "unlisted bits read 0");
+    apb_expect(THRESHOLD_ADDRESS, 32'h15A, '1, "unlisted bits read 0");
     apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h33, 4'b1110, result);
     check_response(result, 1'b1, THRESHOLD_ADDRESS, 1'b1, "apb_pstrb 1110");
-    apb_expect(THRESHOLD_ADDRESS, 32'h5A, '1, "after a write with partial strobes");
+    apb_expect(THRESHOLD_ADDRESS, 32'h15A, '1, "after a write with partial strobes");
     load_twiddles();
     expect_twiddle_valid(1'b1, "after the table load");
 
@@ -2097,11 +2102,18 @@
     run_case("qpsk_2k after a threshold");
     check_symbols("after qpsk_2k");
 
+    // ERASE set in every mode
+    foreach (ERASE_CASES[index]) begin
+      load_case(ERASE_CASES[index]);
+      run_case(ERASE_CASES[index]);
+      check_symbols({"after ", ERASE_CASES[index]});
+    end
+
     // presetn alone keeps the value, rst_n clears it
-    apb_write(THRESHOLD_ADDRESS, 32'hC3, "threshold before the resets");
+    apb_write(THRESHOLD_ADDRESS, 32'h1C3, "threshold before the resets");
     pulse_presetn(RESET_MIN_NS);
     settle_after_reset();
-    apb_expect(THRESHOLD_ADDRESS, 32'hC3, '1, "threshold after presetn alone");
+    apb_expect(THRESHOLD_ADDRESS, 32'h1C3, '1, "threshold after presetn alone");
     #(3.3);
     pulse_rst_n(RESET_MIN_NS);
     forget_counts();
@@ -2130,6 +2142,7 @@
       "bist":     test_bist();
       "symbols":  test_symbols();
       "threshold": test_threshold();
+      "erase":    test_erase();
       default:    fail($sformatf("no test named %s", test_name));
     endcase
     finish_bench();
