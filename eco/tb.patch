diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -33,6 +33,19 @@
 LAMBDA_DEEP_FADE = 0x0296FD71
 RETURN_FRAMES = 2
 RETURN_ERROR_RATIO = 1e-3
+
+# After the return, the beats pause before data symbol 9 of the first frame, once its limited updates are over.
+# The second frame's beats then start CLEAR_DELAY cycles late, and the STATUS clear that meets the last limited
+# update of the case, the third of the second frame's data symbol 10, is queued after the beat CLEAR_SAMPLE
+# samples into that symbol. Both figures were found in a run of the RTL and hold for this stimulus alone: the
+# clear reaches the registers on a pclk edge, and the delay moves the update onto that edge.
+RETURN_PAUSE_SYMBOL = 9
+CLEAR_SYMBOL = 10
+CLEAR_UPDATE = 2
+CLEAR_DELAY = 6
+CLEAR_SAMPLE = 824
+FADE_STATUS = rx.STATUS_RLS_REINIT | rx.STATUS_RLS_LIMITED
+
 QUIET_CYCLES = 3000
 RESET_CYCLES = 3000
 TEST_MODE_RESET_CYCLES = 400
@@ -535,7 +548,7 @@
     run.quiet()
     case.sync()
     case.read(rx.FRAMES_FOUND)
-    case.read(rx.STATUS, rx.STATUS_RLS_REINIT)
+    read_fade_status(run, False)
 
     # Hold 40 dB down with a shorter memory, so that P reaches the limit within a few frames
     case.comment("deep fade")
@@ -545,23 +558,58 @@
     run.quiet()
     case.sync()
     case.read(rx.FRAMES_FOUND)
-    case.read(rx.STATUS, rx.STATUS_RLS_REINIT)
+    read_fade_status(run, True)
 
-    # Full amplitude again
+    # Full amplitude again, up to a pause after the first frame's limited updates
     case.comment("amplitude back")
+    run.send_to(run.link.frame_position(back[0], 2 + RETURN_PAUSE_SYMBOL))
+    run.quiet()
+    case.sync()
+    read_fade_status(run, True)
+    case.comment("clear every other STATUS bit, then RLS_LIMITED")
+    case.write(rx.STATUS, ~rx.STATUS_RLS_LIMITED)
+    read_fade_status(run, True)
+    case.write(rx.STATUS, rx.STATUS_RLS_LIMITED)
+    read_fade_status(run, False)
+    case.sync()
+
+    # Second frame, whose limited updates set it again, with a clear in the cycle of the last
+    case.delay(CLEAR_DELAY)
+    run.send_to(run.link.frame_position(back[1], 2 + CLEAR_SYMBOL, CLEAR_SAMPLE))
+    case.comment("clear in the cycle of the last limited update")
+    case.clear_meeting_event(rx.STATUS_RLS_LIMITED)
     run.send_all()
     run.quiet()
     case.sync()
     case.read(rx.FRAMES_FOUND)
     case.read(rx.RLS_UPDATES)
-    case.read(rx.STATUS, rx.STATUS_RLS_REINIT)
-    case.end(6000)
+    read_fade_status(run, True)
+
+    # APB reset alone, which leaves the core's STATUS, then a core reset, which clears it
+    case.comment("APB reset, then core reset")
+    case.apb_reset(5)
+    read_fade_status(run, True)
+    case.sync()
+    case.outputs_done()
+    run.core_reset(RESET_CYCLES)
+    case.read(rx.STATUS)
+    case.end(2000)
     check_fade(run, deep, back)
     return run
 
 
+def read_fade_status(run, limited):
+    """Read STATUS.RLS_REINIT and RLS_LIMITED, and raise unless the model has RLS_LIMITED as the case needs it."""
+    status = run.case.model.read(rx.STATUS)
+    if bool(status & rx.STATUS_RLS_LIMITED) != limited:
+        raise ValueError("fade: STATUS.RLS_LIMITED is %d in the model where the case needs %d"
+                         % (bool(status & rx.STATUS_RLS_LIMITED), limited))
+    run.case.read(rx.STATUS, FADE_STATUS)
+
+
 def check_fade(run, deep, back):
-    """Raise unless every frame was found, the deep fade drove P to its limit and decoding recovered."""
+    """Raise unless every frame was found, the deep fade drove P to its limit, decoding recovered and the
+    case's last limited update is the one that the timed clear meets."""
     sent = len(run.link.frames)
     if run.case.model_frames() != sent:
         raise ValueError("fade: the model found %d of %d frames" % (run.case.model_frames(), sent))
@@ -569,21 +617,26 @@
     first_back = run.link.frames.index(back[0])
     records = [record for record in run.case.model.symbols
                if record != "RESET" and record["kind"] == "data"]
-    limited = [record["frame"] for record in records
-               for update in record["updates"] if update.get("limited")]
+    limited = [(record["frame"], record["data_index"], index) for record in records
+               for index, update in enumerate(record["updates"]) if update.get("limited")]
     before = max(update["diagonal"] for record in records if record["frame"] < first_deep
                  for update in record["updates"] if not update["reinit"])
     if not limited:
         raise ValueError("fade: no update reached the diagonal limit of P")
-    if min(limited) < first_deep:
+    if limited[0][0] < first_deep:
         raise ValueError("fade: the diagonal limit was reached before the deep fade")
+    last = (run.link.frames.index(back[1]), CLEAR_SYMBOL, CLEAR_UPDATE)
+    if limited[-1] != last:
+        raise ValueError("fade: the last limited update is update %d of data symbol %d in frame %d, not the one that "
+                         "the clear was timed for" % (limited[-1][2], limited[-1][1], limited[-1][0]))
     returned = score(run.link, [record for record in records if record["frame"] >= first_back], [0])
     if returned["symbols"] == 0 or returned["errors"] > RETURN_ERROR_RATIO * returned["bits"]:
         raise ValueError("fade: %d bit errors in %d after the amplitude returned"
                          % (returned["errors"], returned["bits"]))
     print("fade           P max %.4g before the deep fade; %d updates at the diagonal limit, the "
-          "first in frame %d; %d bit errors in %d after the return" % (
-              before / 2.0 ** 24, len(limited), min(limited), returned["errors"], returned["bits"]))
+          "first in frame %d, the last in frame %d; %d bit errors in %d after the return" % (
+              before / 2.0 ** 24, len(limited), limited[0][0], limited[-1][0], returned["errors"],
+              returned["bits"]))
 
 
 def rls_figures(model):
diff -ruN a/model/naiad_model/stimulus.py b/model/naiad_model/stimulus.py
--- a/model/naiad_model/stimulus.py
+++ b/model/naiad_model/stimulus.py
@@ -84,6 +84,19 @@
         self.lines.append("WE %03x %08x" % (address, data & 0xFFFFFFFF))
         self.queue(address)
 
+    def clear_meeting_event(self, bits):
+        """Queue a STATUS clear that the RTL applies in the cycle of an event on the same bits.
+
+        The event wins and the bits stay set, so the model, which has no cycle timing, leaves the clear out.
+        The caller places it.
+        """
+        self.lines.append("W %03x %08x" % (rx.STATUS, bits))
+        self.queue(rx.STATUS)
+
+    def outputs_done(self):
+        """Check that every output of the segment has arrived."""
+        self.lines.append("DONE")
+
     def sync(self):
         """Wait until the APB queue is idle."""
         self.lines.append("S")
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,9 @@
 It is self-checking: the last line of a good run is ``BENCH PASS``, and the
 first failure prints ``BENCH FAIL <reason>``, raises ``$error`` and ends the
 run. It runs from the repository root in Verilator (``--binary --timing``) and
-in the four-state simulator.
+in the four-state simulator. Built with ``NAIAD_CASES`` defined as a folder
+(``-DNAIAD_CASES=/path/to/cases``), it reads the cases from that folder instead,
+as the ECO's patched copy of the sources does.
 
 Plusargs
 --------
@@ -65,7 +67,10 @@
      - λ changed and the RLS state restarted between updates
    * - ``+case=fade``
      - amplitude falling tenfold over several frames, then held 40 dB down
-       until P reaches the RLS engine's diagonal limit, then back
+       until P reaches the RLS engine's diagonal limit, then back.
+       ``STATUS.RLS_LIMITED`` is read set after the deep part and after the
+       return, cleared by a write of 1, kept by a clear that meets a limited
+       update and by an APB reset, and cleared by a core reset
    * - ``+case=long_frame``
      - 255 data symbols, one sample late, with sample-clock drift
 
@@ -95,9 +100,10 @@
    ``W`` must end without ``PSLVERR``, ``WE`` and ``RE`` with it, and ``R``
    without it and with the masked read data expected. An access that finds no
    ``PREADY`` within 1,000 ``pclk`` cycles fails the run. At the end the bench
-   reads ``SOFT_DROPPED``, ``STATUS``, whose ``WEIGHTS_LATE`` bit must be clear
-   because a late weight set is a design fault, and ``KERNELS`` (which must
-   match the case's ``kernels``).
+   reads ``SOFT_DROPPED``, ``STATUS`` and ``KERNELS`` (which must match the
+   case's ``kernels``). ``STATUS.WEIGHTS_LATE`` must be clear, because a late
+   weight set is a design fault, and ``STATUS.RLS_LIMITED`` must be clear,
+   because only ``fade`` drives P to its limit and it ends with a core reset.
 
 Port rules
    ``soft_valid`` and ``snr_valid`` are never unknown after the first reset,
@@ -125,6 +131,12 @@
    because the four updates of a symbol queue together, and the engine is busy
    for a whole update before the waiting one starts.
 
+Outputs before a core reset
+   A core reset cuts the outputs in flight, so the checkers accept any prefix of
+   the segment before it. A ``DONE`` command before the reset makes the bench
+   check that segment as at the end of a run, so that a reset after the last
+   output leaves the case's checks whole.
+
 A watchdog ends a run that has no verdict after twice the cycles that the
 stimulus asks for plus 200,000. Progress is printed every 1,000 sample beats
 and at every checked report.
diff -ruN a/tb/naiad_rx_tb.sv b/tb/naiad_rx_tb.sv
--- a/tb/naiad_rx_tb.sv
+++ b/tb/naiad_rx_tb.sv
@@ -19,6 +19,7 @@
     COMMAND_SNR,
     COMMAND_DELAY,
     COMMAND_TEST_MODE,
+    COMMAND_DONE,
     COMMAND_END
   } command_kind_t;
 
@@ -326,6 +327,10 @@
           good = words.size() == 1;
           command.kind = COMMAND_SYNC;
         end
+        "DONE": begin
+          good = words.size() == 1;
+          command.kind = COMMAND_DONE;
+        end
         "TM": begin
           good = words.size() == 2 && parse_decimal(words[1], number) && number <= 1;
           command.kind = COMMAND_TEST_MODE;
@@ -462,6 +467,9 @@
     if (status[STATUS_WEIGHTS_LATE_BIT]) begin
       fail("STATUS.WEIGHTS_LATE is set: a weight set arrived after its window had begun");
     end
+    if (status[STATUS_RLS_LIMITED_BIT]) begin
+      fail("STATUS.RLS_LIMITED is set at the end of the run");
+    end
 
     u_apb_master.read_register(ADDRESS_KERNELS, kernels, error, lost);
     if (error || lost) begin
@@ -634,6 +642,11 @@
           $display("[%0t] test_mode %0d", $realtime, command.count);
           test_mode = command.count[0];
         end
+        COMMAND_DONE: begin
+          $display("[%0t] checking that every output of the segment arrived", $realtime);
+          u_soft_checker.segment_check();
+          void'(u_snr_checker.segment_check(report_symbols, snr_ready_always));
+        end
         default: begin
           ended = 1'b1;
           finish_run(command.count);
diff -ruN a/tb/naiad_tb_pkg.sv b/tb/naiad_tb_pkg.sv
--- a/tb/naiad_tb_pkg.sv
+++ b/tb/naiad_tb_pkg.sv
@@ -13,8 +13,9 @@
   // Reset values that the bench tracks
   localparam int REPORT_SYMBOLS_RESET = 16;
 
-  // STATUS.WEIGHTS_LATE, a design fault in every run
+  // STATUS.WEIGHTS_LATE, a design fault in every run, and STATUS.RLS_LIMITED, which every case clears
   localparam int STATUS_WEIGHTS_LATE_BIT = 2;
+  localparam int STATUS_RLS_LIMITED_BIT = 4;
 
   // Longest RLS update interval at K kernels is RLS_LIMIT_CYCLES * K^2 / 256
   localparam int RLS_LIMIT_CYCLES = 320;
@@ -166,8 +167,16 @@
     return 1'b1;
   endfunction
 
+  // Case folder, relative to the project root unless NAIAD_CASES names another
+`define NAIAD_QUOTE(text) `"text`"
+`ifdef NAIAD_CASES
+  localparam string CASES_FOLDER = `NAIAD_QUOTE(`NAIAD_CASES);
+`else
+  localparam string CASES_FOLDER = "tests/cases";
+`endif
+
   function automatic string case_file(input string case_name, input string file_name);
-    return {"tests/cases/", case_name, "/", file_name};
+    return {CASES_FOLDER, "/", case_name, "/", file_name};
   endfunction
 
 endpackage
diff -ruN a/tb/snr_checker.sv b/tb/snr_checker.sv
--- a/tb/snr_checker.sv
+++ b/tb/snr_checker.sv
@@ -102,20 +102,28 @@
     $display("[%0t] SNR checker: segment %0d starts at symbol %0d", $realtime, segment, symbol);
   endfunction
 
-  // Every report arrived whole, and what is left is less than one interval where no report can have been held up
-  function automatic void final_check(input int unsigned interval, input logic ready_always);
+  // Every report of the segment arrived whole, and what is left is less than one interval where no report can
+  // have been held up
+  function automatic int unsigned segment_check(input int unsigned interval, input logic ready_always);
     int unsigned left;
-    if (segment + 1 != segment_count) begin
-      fail($sformatf("snr.hex has %0d RESET lines, but %0d core resets were applied", segment_count - 1, segment));
-    end
     if (in_report) begin
       fail($sformatf("SNR report %0d incomplete: %0d of %0d bin words arrived", report_number, word_index, REPORT_BINS));
     end
     left = segment_end - symbol;
     // A late report lets its successor's interval grow, and the last interval may then never be reported
     if (ready_always && interval != 0 && left >= interval) begin
-      fail($sformatf("SNR reports missing: %0d symbols of the last segment unreported, REPORT_SYMBOLS is %0d", left, interval));
+      fail($sformatf("SNR reports missing: %0d symbols of segment %0d unreported, REPORT_SYMBOLS is %0d", left, segment,
+                     interval));
+    end
+    return left;
+  endfunction
+
+  function automatic void final_check(input int unsigned interval, input logic ready_always);
+    int unsigned left;
+    if (segment + 1 != segment_count) begin
+      fail($sformatf("snr.hex has %0d RESET lines, but %0d core resets were applied", segment_count - 1, segment));
     end
+    left = segment_check(interval, ready_always);
     $display("SNR checker: %0d reports, %0d words, %0d symbols left unreported", reports, words, left);
   endfunction
 
diff -ruN a/tb/soft_checker.sv b/tb/soft_checker.sv
--- a/tb/soft_checker.sv
+++ b/tb/soft_checker.sv
@@ -160,13 +160,10 @@
     $display("[%0t] soft-bit checker: segment %0d starts at expected beat %0d", $realtime, segment, position);
   endfunction
 
-  // Every beat arrived, or was dropped by the rule of the overflow case
-  function automatic void final_check();
+  // Every beat of the segment arrived, or was dropped by the rule of the overflow case
+  function automatic void segment_check();
     int unsigned first;
     int unsigned last;
-    if (segment + 1 != segment_count) begin
-      fail($sformatf("soft.hex has %0d RESET lines, but %0d core resets were applied", segment_count - 1, segment));
-    end
     if (overflow_case) begin
       if (received.size() != 0) begin
         fail($sformatf("%0d soft beats at the end without soft_last, from %s", received.size(), place()));
@@ -179,9 +176,17 @@
       end
       position = segment_end;
     end else if (position != segment_end) begin
-      fail($sformatf("soft-bit beats missing: %0d of %0d arrived in the last segment, next expected 0x%08h at %s",
-                     position - segment_first[segment], segment_end - segment_first[segment], expected[position], place()));
+      fail($sformatf("soft-bit beats missing: %0d of %0d arrived in segment %0d, next expected 0x%08h at %s",
+                     position - segment_first[segment], segment_end - segment_first[segment], segment,
+                     expected[position], place()));
+    end
+  endfunction
+
+  function automatic void final_check();
+    if (segment + 1 != segment_count) begin
+      fail($sformatf("soft.hex has %0d RESET lines, but %0d core resets were applied", segment_count - 1, segment));
     end
+    segment_check();
     $display("soft-bit checker: %0d beats, %0d symbols, %0d missing in the last segment", beats, symbols, missing);
   endfunction
 
diff -ruN a/tb/unit/apb/tb_apb.sv b/tb/unit/apb/tb_apb.sv
--- a/tb/unit/apb/tb_apb.sv
+++ b/tb/unit/apb/tb_apb.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] KERNEL_COUNT = 12'h03C;
   localparam logic [11:0] BIT_TABLE = 12'h400;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4E52_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h4E52_0101;
 
   // Clocks with a seed-dependent phase
   logic clk = 1'b0;
@@ -109,6 +109,7 @@
   logic [9:0]  rls_interval_cycles = '0;
   logic        rls_interval_valid = 1'b0;
   logic        event_rls_reinit = 1'b0;
+  logic        event_rls_limited = 1'b0;
 
   naiad_apb u_dut (
     .pclk                 (pclk),
@@ -149,7 +150,8 @@
     .rls_update_cycles    (rls_update_cycles),
     .rls_interval_cycles  (rls_interval_cycles),
     .rls_interval_valid   (rls_interval_valid),
-    .event_rls_reinit     (event_rls_reinit)
+    .event_rls_reinit     (event_rls_reinit),
+    .event_rls_limited    (event_rls_limited)
   );
 
   // Carrier stand-in
@@ -301,16 +303,16 @@
   endtask
 
   // Drive events in the clk domain
-  task automatic pulse_events(input logic [5:0] events, input int count);
+  task automatic pulse_events(input logic [6:0] events, input int count);
     repeat (count) begin
       @(posedge clk);
       #1;
-      {event_rls_reinit, event_weights_late, event_soft_overflow,
+      {event_rls_limited, event_rls_reinit, event_weights_late, event_soft_overflow,
        event_frame_dropped, event_frame_found, event_spacing_error} = events;
       @(posedge clk);
       #1;
-      {event_rls_reinit, event_weights_late, event_soft_overflow,
-       event_frame_dropped, event_frame_found, event_spacing_error} = 6'd0;
+      {event_rls_limited, event_rls_reinit, event_weights_late, event_soft_overflow,
+       event_frame_dropped, event_frame_found, event_spacing_error} = 7'd0;
     end
   endtask
 
@@ -330,14 +332,15 @@
   endtask
 
   // Raise an event in exactly the cycle that applies a STATUS clear
-  logic [3:0] clear_event_bits = 4'd0;
+  logic [4:0] clear_event_bits = 5'd0;
 
   always @(negedge clk) begin
-    if (clear_event_bits != 4'd0) begin
+    if (clear_event_bits != 5'd0) begin
       if (u_dut.u_registers.register_write && (u_dut.u_registers.register_index == 4'h3)) begin
-        {event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error} = clear_event_bits;
+        {event_rls_limited, event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error} =
+            clear_event_bits;
       end else begin
-        {event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error} = 4'd0;
+        {event_rls_limited, event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error} = 5'd0;
       end
     end
   end
@@ -462,18 +465,19 @@
     pulse_events(6'b001000, 1);
     pulse_events(6'b010000, 1);
     pulse_events(6'b100000, 1);
-    apb_read(STATUS, 32'hF, 1'b0, "all four status bits set");
+    pulse_events(7'b1000000, 1);
+    apb_read(STATUS, 32'h1F, 1'b0, "all five status bits set");
     apb_write(STATUS, 32'h0000_0005, 1'b0, "STATUS clear of bits 0 and 2");
-    apb_read(STATUS, 32'hA, 1'b0, "STATUS bits 0 and 2 cleared");
+    apb_read(STATUS, 32'h1A, 1'b0, "STATUS bits 0 and 2 cleared");
 
-    // Event on a bit being cleared and on one not being cleared
-    clear_event_bits = 4'b0011;
-    apb_write(STATUS, 32'h0000_000A, 1'b0, "STATUS clear with events");
-    clear_event_bits = 4'b0000;
-    apb_read(STATUS, 32'h3, 1'b0, "event wins over the clear of bit 1; bit 0 set; bit 3 cleared");
+    // Events on bits being cleared and on one not being cleared
+    clear_event_bits = 5'b10011;
+    apb_write(STATUS, 32'h0000_001A, 1'b0, "STATUS clear with events");
+    clear_event_bits = 5'b00000;
+    apb_read(STATUS, 32'h13, 1'b0, "events win over the clear of bits 1 and 4; bit 0 set; bit 3 cleared");
 
     // The same clear again, now without an event
-    apb_write(STATUS, 32'h0000_000F, 1'b0, "STATUS clear all");
+    apb_write(STATUS, 32'h0000_001F, 1'b0, "STATUS clear all");
     apb_read(STATUS, 32'h0, 1'b0, "STATUS cleared");
   endtask
 
@@ -622,6 +626,8 @@
     $display("%t test: core reset", $time);
 
     apb_write(FRAME_SYMBOLS, 32'd77, 1'b0, "FRAME_SYMBOLS before the core reset");
+    pulse_events(7'b1100000, 1);
+    apb_read(STATUS, 32'h18, 1'b0, "RLS_REINIT and RLS_LIMITED before the core reset");
 
     // Cut off a table write by a long core reset
     done_delay = 400;
@@ -661,6 +667,7 @@
     check(in_reset_at_start === 1'b1, "access started while the release had not reached pclk");
     check(error === 1'b0, "access started during the release is served");
     check(read_data === 32'd32, "FRAME_SYMBOLS back to its reset value");
+    apb_read(STATUS, 32'h0, 1'b0, "STATUS cleared by the core reset");
     #(20 * CLK_HALF);
     check(carrier_requests == requests + 1, "no late carrier request from the cut-off access");
     check(u_carrier.pending[9] === 3'd0, "cut-off table write has no effect");
@@ -749,6 +756,7 @@
 
     apb_write(THRESHOLD, 32'h5A, 1'b0, "THRESHOLD before the APB reset");
     apb_write(CTRL, 32'h1, 1'b0, "CTRL before the APB reset");
+    pulse_events(7'b1000000, 1);
 
     // Cut off a slow table write
     done_delay = 300;
@@ -781,6 +789,8 @@
     join
     check(error === 1'b0, "access started during the APB reset is served after it");
     check(read_data === 32'h5A, "THRESHOLD kept across the APB reset");
+    apb_read(STATUS, 32'h10, 1'b0, "RLS_LIMITED kept across the APB reset");
+    apb_write(STATUS, 32'h10, 1'b0, "clear RLS_LIMITED");
     check(wait_cycles >= 5, $sformatf("access held until the reset ends (%0d wait cycles)", wait_cycles));
     check(u_carrier.pending[11] === 3'd3 || u_carrier.pending[11] === 3'd0, "cut-off table write either landed or not");
     apb_read(table_address(11), {29'd0, u_carrier.pending[11]}, 1'b0, "BIT_TABLE[11] after the APB reset");
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,7 +20,8 @@
 half a minute.
 
 The testbench selects a case with ``+case=<name>`` and reads the files from
-``tests/cases/<name>/``, with paths relative to the repository root.
+``tests/cases/<name>/``, with paths relative to the repository root, or from
+the folder that the define ``NAIAD_CASES`` names.
 
 Files
 -----
@@ -73,6 +74,9 @@
       * - ``TM <0|1>``
         - drive ``test_mode`` low or high from now on; while it is high,
           ``rst_n`` and ``presetn`` act without their synchronizers
+      * - ``DONE``
+        - every expected output of the segment must have arrived, as at
+          ``END``; placed before a core reset that follows the last output
       * - ``END <n>``
         - finish after ``n`` more ``clk`` cycles; every expected output must
           have arrived
@@ -120,6 +124,17 @@
 * Counters are read after such a pause, once the events they count are over.
 * ``STATUS`` bits that depend on the RTL's timing are masked.
 
+One command breaks these rules on purpose. The ``fade`` case queues a
+``STATUS.RLS_LIMITED`` clear that reaches the registers in exactly the cycle
+of the case's last limited update, whose event must win. Its place (a delay of
+six cycles before the second frame after the return, and the beat 824 samples
+into data symbol 10 of that frame) was found in a run of the RTL and holds for
+this stimulus alone. The model leaves that clear out, and the generator refuses
+the case unless the last limited update is the one that the clear was placed
+for. If the RTL's timing moved, the clear would land in another cycle. A clear
+after the update fails the next read, but one before it passes without testing
+the rule, so the rule is also tested in the APB unit bench.
+
 Cases
 -----
 
@@ -165,7 +180,8 @@
      - signal amplitude falling tenfold over seven frames, then held 40 dB
        down for six frames until a diagonal entry of P reaches the RLS
        engine's limit, then back at full amplitude for two frames that must
-       decode, with ``STATUS.RLS_REINIT`` clear throughout
+       decode, with ``STATUS.RLS_REINIT`` clear throughout, and
+       ``STATUS.RLS_LIMITED`` set, cleared and reset as below
 
 The ``fade`` case writes ``RLS_LAMBDA`` for λ = 0.99 before its deep part,
 because a diagonal entry of P that no term excites grows by exactly Λ per
@@ -178,3 +194,12 @@
 prints the figures: the first update at the limit comes in the last deep
 frame, 37 updates run at the limit, the largest diagonal entry is 64.59, and
 the 14,424 bits after the return decode without error.
+
+Limited updates go on after the return, in both frames, because λ stays at
+0.99. ``STATUS.RLS_LIMITED`` is read clear after the tenfold fall and set after
+the deep part. The beats then pause before data symbol 9 of the first frame
+after the return, where the bit still reads set. A write of every other
+``STATUS`` bit leaves it set and a write of 1 to bit 4 clears it. The second
+frame's limited updates set it again, the timed clear above meets the last of
+them, and the bit reads set after the frame. An APB reset leaves it set, and
+the case ends with a core reset, after which ``STATUS`` reads 0.
diff -ruN a/tests/cases/apb_reset/stimulus.txt b/tests/cases/apb_reset/stimulus.txt
--- a/tests/cases/apb_reset/stimulus.txt
+++ b/tests/cases/apb_reset/stimulus.txt
@@ -739,7 +739,7 @@
 # APB reset in mid-frame
 AR 20
 R 010 00000010 ffffffff
-R 000 4e520100 ffffffff
+R 000 4e520101 ffffffff
 W 01c 00000008
 R 01c 00000008 ffffffff
 B ffcddf01d097
@@ -1015,7 +1015,7 @@
 B d252340b7080
 B ff2049f91f50
 AR 5
-R 000 4e520100 ffffffff
+R 000 4e520101 ffffffff
 B e98db32f3244
 B eb90b0e3c061
 B 0c0205ebac1c
diff -ruN a/tests/cases/core_reset/stimulus.txt b/tests/cases/core_reset/stimulus.txt
--- a/tests/cases/core_reset/stimulus.txt
+++ b/tests/cases/core_reset/stimulus.txt
@@ -954,14 +954,14 @@
 B 155e6ef13eb9
 S
 # core reset with accesses during it
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
-R 000 4e520100 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
+R 000 4e520101 ffffffff
 R 004 00000001 ffffffff
 RE 00c
 WE 008 00000003
diff -ruN a/tests/cases/fade/case.txt b/tests/cases/fade/case.txt
--- a/tests/cases/fade/case.txt
+++ b/tests/cases/fade/case.txt
@@ -3,4 +3,4 @@
 kernels 12
 frames 15
 symbols 180
-cycles 155544
+cycles 158635
diff -ruN a/tests/cases/fade/snr.hex b/tests/cases/fade/snr.hex
--- a/tests/cases/fade/snr.hex
+++ b/tests/cases/fade/snr.hex
@@ -19978,3 +19978,4 @@
 00000080
 00000046
 0000020d
+RESET
diff -ruN a/tests/cases/fade/soft.hex b/tests/cases/fade/soft.hex
--- a/tests/cases/fade/soft.hex
+++ b/tests/cases/fade/soft.hex
@@ -19438,3 +19438,4 @@
 00000084
 0000039c
 4000009c
+RESET
diff -ruN a/tests/cases/fade/stimulus.txt b/tests/cases/fade/stimulus.txt
--- a/tests/cases/fade/stimulus.txt
+++ b/tests/cases/fade/stimulus.txt
@@ -6910,7 +6910,7 @@
 D 3000
 S
 R 024 00000007 ffffffff
-R 00c 00000000 00000008
+R 00c 00000000 00000018
 # deep fade
 W 018 0296fd71
 S
@@ -12757,7 +12757,7 @@
 D 3000
 S
 R 024 0000000d ffffffff
-R 00c 00000000 00000008
+R 00c 00000010 00000018
 # amplitude back
 B fff000000000
 B 001000fff001
@@ -13571,6 +13571,16 @@
 B 0ede6c051fb3
 B 53ffe7de3141
 B f2dccede01f6
+D 3000
+S
+R 00c 00000010 00000018
+# clear every other STATUS bit, then RLS_LIMITED
+W 00c ffffffef
+R 00c 00000010 00000018
+W 00c 00000010
+R 00c 00000000 00000018
+S
+D 6
 B 0fb1a40e8f46
 B fef2bdf95dc8
 B f11f43ddcfae
@@ -14797,6 +14807,8 @@
 B 001ffe001001
 B fff000002001
 B 002001000fff
+# clear in the cycle of the last limited update
+W 00c 00000010
 B fff001000000
 B fff001000fff
 B 002003001fff
@@ -14859,5 +14871,12 @@
 S
 R 024 0000000f ffffffff
 R 030 00000168 ffffffff
-R 00c 00000000 00000008
-END 6000
+R 00c 00000010 00000018
+# APB reset, then core reset
+AR 5
+R 00c 00000010 00000018
+S
+DONE
+CR 3000
+R 00c 00000000 ffffffff
+END 2000
diff -ruN a/tests/cases/register_map/stimulus.txt b/tests/cases/register_map/stimulus.txt
--- a/tests/cases/register_map/stimulus.txt
+++ b/tests/cases/register_map/stimulus.txt
@@ -1,7 +1,7 @@
 # Generated by model/generate_cases.py; do not edit
 # register map without traffic
 # reset values
-R 000 4e520100 ffffffff
+R 000 4e520101 ffffffff
 R 004 00000000 ffffffff
 R 008 00000002 ffffffff
 R 00c 00000000 ffffffff
@@ -32,7 +32,7 @@
 R 008 00000000 ffffffff
 # read-only registers ignore writes
 W 000 00000000
-R 000 4e520100 ffffffff
+R 000 4e520101 ffffffff
 W 024 ffffffff
 R 024 00000000 ffffffff
 W 028 ffffffff
@@ -100,7 +100,7 @@
 S
 # core reset in test mode, with accesses during it
 TM 1
-R 000 4e520100 ffffffff
+R 000 4e520101 ffffffff
 R 004 00000001 ffffffff
 RE 014
 CR 400
