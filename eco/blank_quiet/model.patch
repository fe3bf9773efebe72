--- a/model/dmsc_model.py
+++ b/model/dmsc_model.py
@@ -23,9 +23,10 @@
 BLACK_LEVEL = 3
 VAR_EPSILON = 4
 COLOUR_OFF = 5
+BLANK_QUIET = 6
 
 RESET_VALUES = {FRAME_LINES: 16, LINE_PERIOD: 1024, BLACK_LEVEL: 0, VAR_EPSILON: 64,
-                COLOUR_OFF: 0}
+                COLOUR_OFF: 0, BLANK_QUIET: 0}
 
 COLOUR_SITES = ((1, 1), (1, 2), (2, 1), (2, 2))
 DIRECTIONS = ((0, 1), (1, 0), (1, 1), (1, -1))
@@ -50,6 +51,8 @@
         return 0 <= value <= 65535
     if address == COLOUR_OFF:
         return value in (0, 1)
+    if address == BLANK_QUIET:
+        return 0 <= value <= 65535
     return False
 
 
@@ -345,6 +348,7 @@
         self.black_level = registers[BLACK_LEVEL]
         self.var_epsilon = registers[VAR_EPSILON]
         self.colour_off = registers[COLOUR_OFF]
+        self.blank_quiet = registers[BLANK_QUIET] & 1
         self.end = start + (self.lines - 1) * self.period + BEATS - 1
         self.image = np.zeros((self.lines, WIDTH), dtype=np.int64)
         self.ended = False
@@ -445,8 +449,11 @@
                     packet["beats"] += 1
                     address, value = data >> 16, data & 0xFFFF
                     packet["writes"][address] = value
+                    # An illegal write rejects the packet even when a later
+                    # write to the same address is legal.
+                    packet["legal"] = packet["legal"] and legal(address, value)
                     if last:
-                        if all(legal(a, v) for a, v in packet["writes"].items()):
+                        if packet["legal"]:
                             shadow.update(packet["writes"])
                         else:
                             errors |= CONFIG_ERROR
@@ -458,9 +465,13 @@
                 start = True
             elif valid and data == KEY and packet_allowed:
                 if not last:
-                    packet = {"beats": 1, "writes": {}}
+                    packet = {"beats": 1, "writes": {}, "legal": True}
             elif valid:
-                errors |= FRAME_ERROR
+                # The active set is the last accepted frame's, or the reset
+                # values when no frame was accepted since reset.
+                quiet = last_frame is not None and last_frame.blank_quiet
+                if packet_allowed or not quiet:
+                    errors |= FRAME_ERROR
 
             if start:
                 if last_frame is None or t >= last_frame.blanking_end():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -191,11 +191,68 @@
             self.assertEqual(result["rows"][7][2][100], beat)
             self.assertEqual(result["errors"], errors)
 
+    def quiet_records(self, value, tail):
+        records = frame_records(flat_frame())
+        records[2:2] = [("B", 0, 0, model.KEY), ("B", 0, 1, model.BLANK_QUIET << 16 | value),
+                        ("I", 1)]
+        records[-1] = ("I", 100)
+        first = len(list(model.expand(records)))
+        return records + tail + [("I", 12 * 1024 + 2 * model.K)], first
+
+    def frame_errors(self, result):
+        return [clock for clock, bits in result["errors"] if bits & model.FRAME_ERROR]
+
+    def test_blank_quiet_values(self):
+        burst = [("B", 0, 0, 0x123000 + j) for j in range(5)]
+        for value in (0, 1, 0xFFFE, 0xFFFF):
+            records, first = self.quiet_records(value, burst + [("I", 2)])
+            result = model.run_stream(records)
+            self.assertEqual(result["frames"], [(17, 16, 1024)])
+            self.assertEqual(result["rows"][7][2][100], self.known_beat())
+            pulses = [first + 3] if value & 1 else [first + j + 3 for j in range(5)]
+            self.assertEqual(result["errors"], [(t, model.FRAME_ERROR) for t in pulses])
+
+    def test_blank_quiet_waits_for_start_of_frame(self):
+        records = [("R", 4), ("I", 3), ("B", 0, 0, model.KEY),
+                   ("B", 0, 1, model.BLANK_QUIET << 16 | 1), ("I", 2)]
+        records += [("B", 0, 0, 0x123000 + j) for j in range(4)] + [("I", 4)]
+        result = model.run_stream(records)
+        self.assertEqual(self.frame_errors(result), [11 + j + 3 for j in range(4)])
+
+    def test_blank_quiet_boundaries(self):
+        # unaccepted start of frame, a beat after TLAST, a packet cut at beat 16
+        tail = [("B", 1, 0, 0), ("B", 0, 0, 1), ("B", 0, 1, 2), ("B", 0, 0, 3), ("B", 0, 0, 4),
+                ("I", 1), ("B", 0, 0, model.KEY)]
+        tail += [("B", 0, 0, model.VAR_EPSILON << 16)] * 15 + [("B", 0, 0, 5), ("I", 2)]
+        records, first = self.quiet_records(1, tail)
+        result = model.run_stream(records)
+        self.assertEqual(result["errors"], [(first + 3, model.FRAME_ERROR),
+                                            (first + 3 + 3, model.FRAME_ERROR),
+                                            (first + 21 + 3, model.CONFIG_ERROR)])
+        records, first = self.quiet_records(0, tail)
+        result = model.run_stream(records)
+        self.assertEqual(self.frame_errors(result), [first + j + 3 for j in range(5)]
+                         + [first + 22 + 3])
+
+    def test_blank_quiet_reset(self):
+        burst = [("I", 3)] + [("B", 0, 0, 0x123000 + j) for j in range(3)] + [("I", 2)]
+        records, first = self.quiet_records(1, burst + [("R", 2)] + burst)
+        result = model.run_stream(records)
+        self.assertEqual(self.frame_errors(result), [first + 3 + 3]
+                         + [first + 13 + j + 3 for j in range(3)])
+
     def test_rejected_packet(self):
         records = [("R", 4), ("I", 3), ("B", 0, 0, model.KEY), ("B", 0, 1, 0x010012), ("I", 4)]
         result = model.run_stream(records)
         self.assertEqual(result["errors"], [(7 + 1 + 3, model.CONFIG_ERROR)])
 
+    def test_illegal_write_overwritten(self):
+        # a later legal write to the same address does not save the packet
+        records = [("R", 4), ("I", 3), ("B", 0, 0, model.KEY), ("B", 0, 0, 0x034170),
+                   ("B", 0, 1, 0x030005), ("I", 4)]
+        result = model.run_stream(records)
+        self.assertEqual(result["errors"], [(7 + 2 + 3, model.CONFIG_ERROR)])
+
 
 if __name__ == "__main__":
     unittest.main()
