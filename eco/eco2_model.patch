diff -ruN a/model/vireo_model.py b/model/vireo_model.py
--- a/model/vireo_model.py
+++ b/model/vireo_model.py
@@ -640,7 +640,7 @@
                 first, last = self.case["ready_low"]
                 if high >= first and low <= last + REPORT_DRAIN:
                     raise TimingError("STATUS read while report_ready is held low")
-            return int(running)
+            return int(running) | (self.read_bank(epoch, low, high) << 2)
         if address == 0x1005:
             value = self.sweep_at(low)
             if value != self.sweep_at(high):
@@ -648,6 +648,21 @@
             return value
         return self.spectrum(number, address - SPECTRUM_BASE, low, high)
 
+    # STATUS bit 2, the bank of the last spectrum handed to the peak finder, 1 before the first
+    # Only kept completions count, so a start and the two completions that it discards leave the bit.
+    def read_bank(self, epoch, low, high):
+        records = {record.index: record for record in epoch["records"]}
+        last = None
+        for index in epoch["reported"]:
+            early, late = records[index].complete
+            if early - START_MARGIN <= high and late + START_MARGIN >= low:
+                raise TimingError(f"STATUS read at {low} meets the completion of record {index}")
+            if late < low:
+                last = index
+        if last is None:
+            return 1
+        return self.bank_of(epoch, last)
+
     def running_at(self, epoch, cycle):
         running = False
         changes = [(c, True) for c, _, _ in self.events.get("start") if c >= epoch["start"]]
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -345,3 +345,59 @@
     # the committed folder holds the same reports
     committed = vireo_model.read_hex(os.path.join(ROOT, "tests", "cases", "restart_early", "reports.hex"))
     assert list(committed) == list(model.reports)
+
+
+# STATUS bit 2, the bank of the last spectrum handed
+
+def status_run(read_times):
+    """A run from the marker of sweep 1, with STATUS read at 0 and at the times that read_times gives."""
+    stimulus = generate.standard_stimulus(7, 5, 1.1)
+    stimulus.build()
+    packets = generate.Packets()
+    packets.read(0, generate.STATUS, 1)
+    packets.load(0, stimulus.ref_phase())
+    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
+    for time in read_times(stimulus):
+        packets.read(time, generate.STATUS, 1)
+    case = generate.build_case(stimulus, packets, generate.control_words())
+    return vireo_model.run_case(case), stimulus
+
+
+def test_status_bank_reads_1_from_reset():
+    model, _ = status_run(lambda stimulus: [])
+    assert model.readbacks[0] == backend.readback_word(generate.STATUS, 4)
+
+
+def test_status_bank_follows_each_handed_record():
+    model, _ = status_run(lambda stimulus: [generate.middle(stimulus, sweep, half)
+                                            for sweep in (1, 2, 3) for half in (0, 1)])
+    epoch = model.datapath.epochs[0]
+    records = {record.index: record for record in epoch["records"]}
+    reads = [operation for operation in model.operations if operation.kind == "read"][1:]
+    bits = []
+    for operation in reads:
+        handed = sum(1 for index in epoch["reported"] if records[index].complete[1] < operation.low)
+        print(f"STATUS at {operation.low}: {operation.value:#x} after {handed} records handed")
+        assert operation.value & 1
+        assert operation.value >> 2 == 1 - handed % 2
+        bits.append(operation.value >> 2)
+    assert 0 in bits and 1 in bits
+
+
+def test_status_read_at_a_completion_is_rejected():
+    model, _ = status_run(lambda stimulus: [])
+    epoch = model.datapath.epochs[0]
+    record = [record for record in epoch["records"] if record.index == epoch["reported"][2]][0]
+    with pytest.raises(vireo_model.TimingError, match="meets the completion"):
+        status_run(lambda stimulus: [record.complete[0]])
+
+
+@pytest.mark.parametrize("name", ["status_bank", "status_reset", "runbit"])
+def test_command_line_reproduces_status_cases(tmp_path, name):
+    source = os.path.join(ROOT, "tests", "cases", name)
+    for file_name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex", "counts.hex"):
+        shutil.copy(os.path.join(source, file_name), tmp_path / file_name)
+    assert vireo_model.main(["--case", str(tmp_path)]) == 0
+    for file_name in ("reports.hex", "readbacks.hex", "counts.hex"):
+        with open(os.path.join(source, file_name)) as committed, open(tmp_path / file_name) as fresh:
+            assert committed.read() == fresh.read(), file_name
