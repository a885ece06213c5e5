--- a/model/backend.py
+++ b/model/backend.py
@@ -9,6 +9,9 @@
 FLAG_CLAMP = 4
 FLAG_INVALID = 8
 
+# peaks the list keeps per record
+PEAK_LIST = 4
+
 
 def record_power(points, log2n):
     re, im = fft_record(points, np.zeros(len(points), dtype=np.int64), log2n)
@@ -17,15 +20,23 @@
     return re[position] * re[position] + im[position] * im[position]
 
 
+def peak_bins(power, threshold):
+    power = [int(p) for p in power]
+    return [k for k in range(1, len(power) - 1)
+            if power[k] > power[k - 1] and power[k] >= power[k + 1] and power[k] > threshold]
+
+
+def peak_overflow(power, threshold):
+    """Overflow flag of a record: a peak was found while the list held four."""
+    return len(peak_bins(power, threshold)) > PEAK_LIST
+
+
 def find_peaks(power, threshold):
     power = [int(p) for p in power]
-    candidates = []
-    for k in range(1, len(power) - 1):
-        if power[k] > power[k - 1] and power[k] >= power[k + 1] and power[k] > threshold:
-            candidates.append(k)
+    candidates = peak_bins(power, threshold)
     candidates.sort(key=lambda k: (-power[k], k))
     peaks = []
-    for k in candidates[:4]:
+    for k in candidates[:PEAK_LIST]:
         numerator = power[k + 1] - power[k - 1]
         denominator = 2 * (2 * power[k] - power[k - 1] - power[k + 1])
         scaled = numerator * 64
@@ -63,10 +74,10 @@
 
 
 def status_word(loss, targets, forward_count, reverse_count, forward_flags,
-                reverse_flags, sweep):
+                reverse_flags, sweep, forward_overflow=False, reverse_overflow=False):
     return ((2 << 62) | (int(loss) << 61) | (targets << 55) | (forward_count << 52)
-            | (reverse_count << 49) | (forward_flags << 42) | (reverse_flags << 38)
-            | ((sweep & 0xFFFF) << 16))
+            | (reverse_count << 49) | (int(forward_overflow) << 47) | (int(reverse_overflow) << 46)
+            | (forward_flags << 42) | (reverse_flags << 38) | ((sweep & 0xFFFF) << 16))
 
 
 def readback_word(address, data):
@@ -90,9 +101,10 @@
             forward = self.held
             self.held = None
         if forward is None:
-            forward_flags, forward_peaks = FLAG_INVALID, []
+            forward_flags, forward_peaks, forward_overflow = FLAG_INVALID, [], False
         else:
             forward_flags, forward_peaks = forward[0].flags, forward[1]
+            forward_overflow = forward[0].overflow
         if (forward_flags | record.flags) & FLAG_INVALID:
             targets = []
         else:
@@ -104,6 +116,8 @@
             "reverse_count": len(peaks),
             "forward_flags": forward_flags,
             "reverse_flags": record.flags,
+            "forward_overflow": forward_overflow,
+            "reverse_overflow": record.overflow,
         }
 
 
@@ -111,5 +125,6 @@
     words = [target_word(i, group["sweep"], t) for i, t in enumerate(group["targets"])]
     words.append(status_word(loss, len(group["targets"]), group["forward_count"],
                              group["reverse_count"], group["forward_flags"],
-                             group["reverse_flags"], group["sweep"]))
+                             group["reverse_flags"], group["sweep"], group["forward_overflow"],
+                             group["reverse_overflow"]))
     return words
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -7,10 +7,14 @@
 POINT_LATENCY = 36
 CORRECTION_LATENCY = 6
 QUEUE_DEPTH = 64
+RECORDS_WAITING = 3
 HALF_SAMPLES = 1200
 SWEEP_SAMPLES = 2400
 FARROW_GAIN = 10923
 
+# a record done this close to a boundary sample could be counted either way
+WAITING_MARGIN = 8
+
 
 class Record:
     """One half sweep on its way to the FFT."""
@@ -23,6 +27,7 @@
         self.half = half
         self.start_cycle = start_cycle
         self.flags = 0
+        self.overflow = False
         self.pushed = 0
         self.taken_points = 0
         self.taken = 0
@@ -47,6 +52,13 @@
     return saturate(rhe(value * weight, 16), 14), address
 
 
+def done_by(record, cycle):
+    """The record has taken its last item and its closing mark has reached the queue."""
+    if record.done_cycle is None or record.close_cycle is None:
+        return False
+    return max(record.done_cycle, record.close_cycle) <= cycle
+
+
 class Datapath:
     """Per-cycle state from the sample port to the FFT input."""
 
@@ -86,6 +98,8 @@
         self.open_records = deque()
         self.enable_next = False
         self.sweep_starts = []
+        self.closed_inputs = []
+        self.boundary_checks = []
 
     def fill_active(self):
         if not self.open_records:
@@ -162,7 +176,26 @@
         self.epochs[-1]["starts"].append(cycle)
         self.events.add("start", cycle)
 
+    # records closed at the resampler input and not yet done
+    def records_waiting(self, cycle):
+        self.closed_inputs = [record for record in self.closed_inputs
+                              if not done_by(record, cycle - WAITING_MARGIN)]
+        self.boundary_checks.append((cycle, list(self.closed_inputs)))
+        return sum(1 for record in self.closed_inputs if not done_by(record, cycle))
+
+    def ambiguous_boundaries(self):
+        """Boundary samples whose count of waiting records depends on the cycle of a record_done."""
+        found = []
+        for cycle, records in self.boundary_checks:
+            fewest = sum(1 for record in records if not done_by(record, cycle + WAITING_MARGIN))
+            most = sum(1 for record in records if not done_by(record, cycle - WAITING_MARGIN))
+            if (fewest >= RECORDS_WAITING) != (most >= RECORDS_WAITING):
+                found.append(cycle)
+        return found
+
     def new_record(self, cycle, half):
+        if self.current is not None:
+            self.closed_inputs.append(self.current)
         record = Record(self.epoch, self.record_index, self.run_index, self.sweep, half, cycle)
         self.record_index += 1
         self.all_records.append(record)
@@ -205,6 +238,7 @@
             if boundary and not run:
                 self.finish_crossing(cycle, signal, window)
                 self.schedule(cycle, ("marker", self.current, None))
+                self.closed_inputs.append(self.current)
                 self.current = None
                 self.running = False
                 self.events.add("stop", cycle)
@@ -214,7 +248,13 @@
         half = 1 if self.count >= HALF_SAMPLES else 0
         boundary = self.count in (0, HALF_SAMPLES)
         if boundary:
-            self.new_record(cycle, half)
+            # With three closed records waiting the resampler ignores the boundary. The open record goes on
+            # through the next half sweep, flagged invalid, and the tracker is not affected.
+            if self.current is not None and self.records_waiting(cycle) >= RECORDS_WAITING:
+                self.current.flags |= 8
+                self.events.add("ignored_boundary", cycle)
+            else:
+                self.new_record(cycle, half)
         record = self.current
 
         # correction register as seen in this cycle
--- a/model/vireo_model.py
+++ b/model/vireo_model.py
@@ -6,7 +6,7 @@
 
 import numpy as np
 
-from .backend import Pairing, find_peaks, group_words, readback_word, record_power
+from .backend import Pairing, find_peaks, group_words, peak_overflow, readback_word, record_power
 from .datapath import Datapath
 from .fft import bit_reverse
 
@@ -410,6 +410,9 @@
         if pending < len(operations):
             raise TimingError(f"packet word {operations[pending].index} takes effect after the end")
         datapath.close_flags()
+        ambiguous = datapath.ambiguous_boundaries()
+        if ambiguous:
+            raise TimingError(f"boundary at {ambiguous[0]} meets a record done with three records waiting")
         self.check_table_timing()
         self.check_register_timing()
 
@@ -531,6 +534,7 @@
                 threshold = self.config.value_at("threshold", early)
                 record.power = record_power(np.array(record.inputs, dtype=np.int64), POINTS_LOG2)
                 record.peaks = find_peaks(record.power, threshold)
+                record.overflow = peak_overflow(record.power, threshold)
                 window = self.config.value_at("pair", late + PEAK_CYCLES)
                 if (late + PEAK_CYCLES < end
                         and self.config.changes("pair", early, late + PEAK_CYCLES)):
--- a/tb/vireo_rpu_tb.sv
+++ b/tb/vireo_rpu_tb.sv
@@ -10,6 +10,7 @@
   localparam int REPORT_DEPTH = 1 << 14;
   localparam int READBACK_DEPTH = 1 << 14;
   localparam int CONTROL_DEPTH = 64;
+  localparam int DIRECTED_DEPTH = 64;
   localparam int SWEEP_SLOTS = 1 << 16;
   localparam int SWEEP_LENGTH = 2400;
   localparam int HALF_LENGTH = 1200;
@@ -21,6 +22,7 @@
   localparam int DEFAULT_RESET_LENGTH = 8;
   localparam int START_CYCLES = 4;
   localparam logic [13:0] CONTROL_ADDRESS = 14'h1000;
+  localparam string CASE_ROOT = "tests/cases/eco1/";
 
   // DUT ports
   logic clk;
@@ -67,6 +69,8 @@
   logic [64:0] readbacks [READBACK_DEPTH];
   logic [32:0] counts [CONTROL_DEPTH];
   logic [32:0] controls [CONTROL_DEPTH];
+  logic [32:0] directed [DIRECTED_DEPTH];
+  bit directed_seen [DIRECTED_DEPTH];
 
   string case_name;
   string case_path;
@@ -92,7 +96,12 @@
   int reset_count;
   int initial_reset_length;
   int window_sample_cycles;
+  int directed_total;
   bit loaded;
+  bit case_open;
+  int case_count;
+  int case_errors;
+  string next_case;
 
   // Run state
   int cycle;
@@ -151,19 +160,24 @@
       finish_run();
   endtask
 
-  task automatic finish_run();
-    if (finished)
+  // End checks and summary of the case that ran
+  task automatic close_case();
+    if (!case_open)
       return;
-    finished = 1'b1;
-    if (error_count == 0 && loaded) begin
+    case_open = 1'b0;
+    if (error_count == case_errors && loaded) begin
       if (report_index != report_total)
         fail($sformatf("%0d of %0d report words received", report_index, report_total));
       if (readback_index != readback_total)
         fail($sformatf("%0d of %0d readback words received", readback_index, readback_total));
       if (packet_index != packet_total)
         fail($sformatf("%0d of %0d packet words accepted", packet_index, packet_total));
+      for (int i = 0; i < directed_total; i++)
+        if (!directed_seen[i])
+          fail($sformatf("directed case %0d (%s): status word %0d was never compared", directed[i][31:24],
+                         directed_name(int'(directed[i][31:24])), directed[i][15:0]));
     end
-    if (window_records != 0 && error_count == 0) begin
+    if (window_records != 0 && error_count == case_errors) begin
       $display("record window: %0d raw-sample cycles, %0d clean records", window_sample_cycles, clean_records);
       if (clean_records == 0)
         fail("no clean record reported in the window");
@@ -178,6 +192,15 @@
              report_total, readback_index, readback_total, packet_index, packet_total);
     $display("stalls: %0d cycles with a report word waiting, %0d with a packet word waiting", report_stall_cycles,
              packet_stall_cycles);
+    if (directed_total != 0 && error_count == case_errors)
+      $display("case %s: all %0d directed status words compared", case_name, directed_total);
+  endtask
+
+  task automatic finish_run();
+    if (finished)
+      return;
+    finished = 1'b1;
+    close_case();
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -185,6 +208,32 @@
     $finish;
   endtask
 
+  // Directed overflow cases of a case folder, by the numbers in its directed.hex
+  function automatic string directed_name(input int number);
+    case (number)
+      1: return "exactly four peaks";
+      2: return "five or more peaks in rising power";
+      3: return "five or more peaks in falling power";
+      4: return "a fifth peak of the power of the fourth";
+      5: return "a forward record with overflow replaced by a later one without";
+      6: return "a reverse record without a held forward record";
+      7: return "a record with the invalid flag";
+      8: return "stop and restart";
+      9: return "reset";
+      10: return "a reverse flag held while the next record follows at full rate";
+      default: return "unknown case";
+    endcase
+  endfunction
+
+  // Release case of each run that plays a directed folder after it
+  function automatic string follow_on(input string name);
+    case (name)
+      "fft_stalls": return "overflow_peaks";
+      "short_sweep": return "overflow_pairing";
+      default: return "";
+    endcase
+  endfunction
+
   // Load the case
   task automatic load_case();
     for (int i = 0; i < SAMPLE_DEPTH; i++)
@@ -201,8 +250,12 @@
       counts[i] = {1'b1, 32'd0};
       controls[i] = {1'b1, 32'd0};
     end
+    for (int i = 0; i < DIRECTED_DEPTH; i++) begin
+      directed[i] = {1'b1, 32'd0};
+      directed_seen[i] = 1'b0;
+    end
 
-    case_path = {"tests/cases/", case_name, "/"};
+    case_path = {CASE_ROOT, case_name, "/"};
     $readmemh({case_path, "samples.hex"}, samples);
     $readmemh({case_path, "packets.hex"}, packets);
     $readmemh({case_path, "packet_times.hex"}, packet_times);
@@ -210,6 +263,7 @@
     $readmemh({case_path, "readbacks.hex"}, readbacks);
     $readmemh({case_path, "counts.hex"}, counts);
     $readmemh({case_path, "case.hex"}, controls);
+    $readmemh({case_path, "directed.hex"}, directed);
 
     for (int i = 0; i < 6; i++)
       if (counts[i][32] !== 1'b0) begin
@@ -253,6 +307,12 @@
         readback_total = i;
         break;
       end
+    directed_total = DIRECTED_DEPTH;
+    for (int i = 0; i < DIRECTED_DEPTH; i++)
+      if (directed[i][32] === 1'b1) begin
+        directed_total = i;
+        break;
+      end
 
     cycles_to_run = int'(counts[2][31:0]);
     window_first = int'(counts[3][31:0]);
@@ -280,6 +340,9 @@
       fail($sformatf("case.hex modes out of range (report_ready %0d, packet %0d)", ready_mode, packet_mode));
     if (window_records != 0 && (window_first >= window_last || window_last > cycles_to_run))
       fail($sformatf("record window %0d to %0d lies outside the run", window_first, window_last));
+    for (int i = 0; i < directed_total; i++)
+      if (int'(directed[i][15:0]) >= report_total)
+        fail($sformatf("directed.hex names report word %0d of %0d", directed[i][15:0], report_total));
 
     // Read the resets in traffic, the first on line 5 and more from line 7 on, all of the length on line 6
     reset_count = 0;
@@ -299,7 +362,9 @@
         if (samples[t][24])
           window_sample_cycles++;
 
-    loaded = (error_count == 0);
+    loaded = (error_count == case_errors);
+    case_open = loaded;
+    case_count++;
     $display("case %s: %0d cycles, %0d packet words, %0d report words, %0d readback words", case_name,
              cycles_to_run, packet_total, report_total, readback_total);
     $display("case %s: report_ready mode %0d, packet mode %0d, seed %0d, %0d resets in traffic", case_name,
@@ -307,6 +372,41 @@
     if (window_records != 0)
       $display("case %s: record window %0d to %0d, %0d raw-sample cycles, %0d records", case_name,
                window_first, window_last, window_sample_cycles, window_records);
+    if (directed_total != 0)
+      $display("case %s: %0d directed status words", case_name, directed_total);
+  endtask
+
+  // Play a directed folder after the release case, from a reset of its own
+  task automatic open_next_case();
+    $display("case %s ends at cycle %0d, case %s follows", case_name, cycle, next_case);
+    case_name = next_case;
+    case_errors = error_count;
+    next_case = "";
+    packet_index = 0;
+    packet_gap = 0;
+    packet_wait = 0;
+    report_index = 0;
+    readback_index = 0;
+    clean_records = 0;
+    stall_left = 0;
+    report_stall_cycles = 0;
+    packet_stall_cycles = 0;
+    reset_count = 0;
+    window_records = 0;
+    clear_tracking();
+    sample_data <= '0;
+    sample_valid <= 1'b0;
+    sample_sweep <= 1'b0;
+    packet_valid <= 1'b0;
+    loaded = 1'b0;
+    load_case();
+    if (loaded && directed_total == 0)
+      fail($sformatf("case %s has no directed status words", case_name));
+    if (!loaded) begin
+      finish_run();
+      return;
+    end
+    cycle = -initial_reset_length - START_CYCLES - 1;
   endtask
 
   // Reset schedule in bench cycles
@@ -393,6 +493,23 @@
       clean_records++;
   endtask
 
+  // Report a directed status word that matched the model
+  task automatic check_directed(input logic [63:0] word);
+    for (int i = 0; i < directed_total; i++) begin
+      if (int'(directed[i][15:0]) != report_index)
+        continue;
+      directed_seen[i] = 1'b1;
+      if (word[63:62] != 2'b10 || word[47:46] != directed[i][17:16])
+        fail($sformatf("directed case %0d (%s): report word %0d is %h, expected a status word with bits 47:46 = %b",
+                       directed[i][31:24], directed_name(int'(directed[i][31:24])), report_index, word,
+                       directed[i][17:16]));
+      else
+        $display("directed case %0d (%s): status word %0d of sweep %0d matched, bits 47:46 = %b as expected",
+                 directed[i][31:24], directed_name(int'(directed[i][31:24])), report_index, word[31:16],
+                 word[47:46]);
+    end
+  endtask
+
   // Check one report stream word
   task automatic check_report(input logic [63:0] word);
     if ($isunknown(word)) begin
@@ -409,8 +526,10 @@
         fail($sformatf("extra report word %0d: got %h", report_index, word));
       else if (word !== reports[report_index][63:0])
         fail($sformatf("report word %0d: expected %h got %h", report_index, reports[report_index][63:0], word));
-      else
+      else begin
         count_window_records(word);
+        check_directed(word);
+      end
       report_index++;
     end else begin
       fail($sformatf("report word of unknown kind: got %h", word));
@@ -498,6 +617,10 @@
     initial_reset_length = DEFAULT_RESET_LENGTH;
     cycles_to_run = 0;
     window_records = 0;
+    directed_total = 0;
+    case_open = 1'b0;
+    case_count = 0;
+    case_errors = 0;
     clear_tracking();
 
     cycle = 0;
@@ -506,6 +629,7 @@
       fail("no +case=NAME given");
       finish_run();
     end else begin
+      next_case = follow_on(case_name);
       load_case();
       cycle = -initial_reset_length - START_CYCLES - 1;
       if (!loaded)
@@ -513,13 +637,19 @@
     end
   end
 
-  // Watchdog
+  // Watchdog, armed again for each case of the run
   initial begin
+    int armed;
     #1;
     wait (loaded || finished);
-    #(real'(period_ps) / 1000.0 * real'(cycles_to_run + initial_reset_length + START_CYCLES + WATCHDOG_MARGIN));
-    fail("watchdog: run did not end in time");
-    finish_run();
+    do begin
+      armed = case_count;
+      #(real'(period_ps) / 1000.0 * real'(cycles_to_run + initial_reset_length + START_CYCLES + WATCHDOG_MARGIN));
+    end while (case_count != armed && !finished);
+    if (!finished) begin
+      fail("watchdog: run did not end in time");
+      finish_run();
+    end
   end
 
   // Per-cycle check and drive
@@ -588,7 +718,11 @@
       // Next cycle
       cycle++;
       if (cycle >= cycles_to_run) begin
-        finish_run();
+        close_case();
+        if (next_case != "" && !finished)
+          open_next_case();
+        else
+          finish_run();
       end else begin
         if (cycle >= 0 && cycle % PROGRESS_STEP == 0)
           $display("cycle %0d: reports %0d/%0d, readbacks %0d/%0d, packets %0d/%0d", cycle, report_index,
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -12,7 +12,8 @@
 sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
 
 import generate  # noqa: E402
-from model import vireo_model  # noqa: E402
+from model import backend, vireo_model  # noqa: E402
+from model.datapath import Record  # noqa: E402
 from model.fft import bit_reverse_table, fft_record  # noqa: E402
 
 
@@ -178,3 +179,138 @@
     assert cycles and min(cycles) > 1000
     with pytest.raises(SystemExit, match="no four-peak record"):
         generate.check_bank_reuse(model, "clean")
+
+
+# Peak overflow
+
+THRESHOLD = 1000
+
+
+def spectrum(peaks, floor=10):
+    power = [floor] * 128
+    for k, value in peaks:
+        power[k] = value
+    return power
+
+
+def test_overflow_needs_a_fifth_peak_above_threshold():
+    power = spectrum([(10, 5000), (30, 4000), (50, 3000), (70, 2000), (127, 9000)])
+    assert not backend.peak_overflow(power, THRESHOLD)
+
+    # a local maximum at the threshold itself is no peak
+    power[90] = THRESHOLD
+    assert not backend.peak_overflow(power, THRESHOLD)
+    power[90] = THRESHOLD + 1
+    assert backend.peak_overflow(power, THRESHOLD)
+
+
+def test_overflow_in_any_order():
+    rising = spectrum([(10 + 20 * step, 2000 + 1000 * step) for step in range(5)])
+    falling = spectrum([(10 + 20 * step, 7000 - 1000 * step) for step in range(5)])
+    equal = spectrum([(10, 9000), (30, 8000), (50, 7000), (70, 5000), (90, 5000)])
+    for power in (rising, falling, equal):
+        assert backend.peak_overflow(power, THRESHOLD)
+        assert len(backend.find_peaks(power, THRESHOLD)) == 4
+
+    # at equal power the listed fourth peak stays ahead of the fifth
+    assert [position // 64 for position, _ in backend.find_peaks(equal, THRESHOLD)] == [10, 30, 50, 70]
+
+
+def test_status_word_overflow_bits():
+    plain = backend.status_word(False, 0, 4, 4, 0, 0, 7)
+    assert (plain >> 46) & 7 == 0
+    assert backend.status_word(False, 0, 4, 4, 0, 0, 7, True, False) == plain | (1 << 47)
+    assert backend.status_word(False, 0, 4, 4, 0, 0, 7, False, True) == plain | (1 << 46)
+
+
+def half_record(sweep, half, overflow=False, flags=0):
+    record = Record(0, 0, 0, sweep, half, 0)
+    record.overflow = overflow
+    record.flags = flags
+    return record
+
+
+PEAKS = [(640, 50000)]
+
+
+def overflow_bits(group):
+    return (backend.group_words(group, False)[-1] >> 46) & 3
+
+
+def test_pairing_holds_the_forward_flag():
+    pairing = backend.Pairing()
+    assert pairing.offer(half_record(3, 0, overflow=True), PEAKS, 512) is None
+    assert overflow_bits(pairing.offer(half_record(3, 1), PEAKS, 512)) == 0b10
+
+
+def test_later_forward_record_replaces_the_flag():
+    pairing = backend.Pairing()
+    pairing.offer(half_record(3, 0, overflow=True), PEAKS, 512)
+    pairing.offer(half_record(4, 0), PEAKS, 512)
+    assert overflow_bits(pairing.offer(half_record(4, 1, overflow=True), PEAKS, 512)) == 0b01
+
+
+def test_reverse_record_without_its_forward_record():
+    pairing = backend.Pairing()
+    pairing.offer(half_record(3, 0, overflow=True), PEAKS, 512)
+    group = pairing.offer(half_record(4, 1, overflow=True), PEAKS, 512)
+    assert group["forward_flags"] == backend.FLAG_INVALID and group["forward_count"] == 0
+    assert overflow_bits(group) == 0b01
+
+    # a start drops the held record as well
+    pairing.offer(half_record(5, 0, overflow=True), PEAKS, 512)
+    pairing.clear()
+    assert overflow_bits(pairing.offer(half_record(5, 1), PEAKS, 512)) == 0b00
+
+
+def test_invalid_record_reports_its_flag():
+    pairing = backend.Pairing()
+    pairing.offer(half_record(3, 0, overflow=True, flags=backend.FLAG_INVALID), PEAKS, 512)
+    group = pairing.offer(half_record(3, 1, overflow=True), PEAKS, 512)
+    assert not group["targets"] and overflow_bits(group) == 0b11
+
+
+@pytest.mark.parametrize("name", ["fft_stalls", "overflow_peaks", "overflow_pairing"])
+def test_command_line_reproduces_eco1_cases(tmp_path, name):
+    source = os.path.join(ROOT, "tests", "cases", "eco1", name)
+    for file_name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex", "counts.hex"):
+        shutil.copy(os.path.join(source, file_name), tmp_path / file_name)
+    assert vireo_model.main(["--case", str(tmp_path)]) == 0
+    for file_name in ("reports.hex", "readbacks.hex", "counts.hex"):
+        with open(os.path.join(source, file_name)) as committed, open(tmp_path / file_name) as fresh:
+            assert committed.read() == fresh.read(), file_name
+
+
+# Boundaries met with three closed records waiting
+
+def early_marker_run(fourth):
+    """A reverse half cut after 60 samples and forward halves of 60, 60 and the given samples."""
+    stimulus = generate.standard_stimulus(7, 5, 1.1, valid_tail=1740, targets=False)
+    stimulus.layout(early={1: 1260, 2: 60, 3: 60, 4: fourth})
+    stimulus.build()
+    packets = generate.Packets()
+    packets.load(0, stimulus.ref_phase())
+    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
+    case = generate.build_case(stimulus, packets, generate.control_words())
+    return vireo_model.run_case(case), stimulus
+
+
+def test_fourth_boundary_is_ignored():
+    model, stimulus = early_marker_run(60)
+    ignored = [cycle for cycle, _, _ in model.events.get("ignored_boundary")]
+    assert ignored == [generate.sweep_cycle(stimulus, 5)]
+
+    # the last short forward record runs on, and the next reverse record finds no forward record of its sweep
+    start = generate.sweep_cycle(stimulus, 4)
+    extended = [record for record in model.datapath.all_records if record.start_cycle == start]
+    assert len(extended) == 1 and extended[0].flags & backend.FLAG_INVALID
+    group = [group for group in model.groups if group["sweep"] == extended[0].sweep + 1][0]
+    print(f"sweep {group['sweep']}: forward flags {group['forward_flags']:04b}, count {group['forward_count']}")
+    assert group["forward_flags"] == backend.FLAG_INVALID and group["forward_count"] == 0
+
+
+def test_boundary_near_a_record_done_is_rejected():
+    with pytest.raises(vireo_model.TimingError, match="three records waiting"):
+        early_marker_run(170)
+    model, _ = early_marker_run(190)
+    assert not model.events.get("ignored_boundary")
