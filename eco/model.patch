--- a/model/dmsc_model.py
+++ b/model/dmsc_model.py
@@ -22,8 +22,10 @@
 LINE_PERIOD = 2
 BLACK_LEVEL = 3
 VAR_EPSILON = 4
+COLOUR_OFF = 5
 
-RESET_VALUES = {FRAME_LINES: 16, LINE_PERIOD: 1024, BLACK_LEVEL: 0, VAR_EPSILON: 64}
+RESET_VALUES = {FRAME_LINES: 16, LINE_PERIOD: 1024, BLACK_LEVEL: 0, VAR_EPSILON: 64,
+                COLOUR_OFF: 0}
 
 COLOUR_SITES = ((1, 1), (1, 2), (2, 1), (2, 2))
 DIRECTIONS = ((0, 1), (1, 0), (1, 1), (1, -1))
@@ -46,6 +48,8 @@
         return 0 <= value <= 4095
     if address == VAR_EPSILON:
         return 0 <= value <= 65535
+    if address == COLOUR_OFF:
+        return value in (0, 1)
     return False
 
 
@@ -340,6 +344,7 @@
         self.period = registers[LINE_PERIOD]
         self.black_level = registers[BLACK_LEVEL]
         self.var_epsilon = registers[VAR_EPSILON]
+        self.colour_off = registers[COLOUR_OFF]
         self.end = start + (self.lines - 1) * self.period + BEATS - 1
         self.image = np.zeros((self.lines, WIDTH), dtype=np.int64)
         self.ended = False
@@ -491,6 +496,8 @@
             if clock >= stop:
                 break
             row = result["rows"][y]
+            if current.colour_off:
+                row = [pixel & 0xFFF for pixel in row]
             count = min(BEATS, stop - clock)
             rows.append((clock, y, [beat_word(row, j) for j in range(count)]))
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,6 +178,19 @@
         self.assertEqual(len(result["errors"]), 23)
         self.assertEqual(result["errors"][0][0] - result["frames"][0][0], 1001 + 3)
 
+    def test_colour_off(self):
+        rejected = [(18, model.CONFIG_ERROR)]
+        for value, beat, errors in ((1, 2000 | 2000 << 48, []),
+                                    (2, self.known_beat(), rejected),
+                                    (0x8000, self.known_beat(), rejected)):
+            records = frame_records(flat_frame())
+            records[2:2] = [("B", 0, 0, model.KEY), ("B", 0, 1, model.COLOUR_OFF << 16 | value),
+                            ("I", 1)]
+            result = model.run_stream(records)
+            self.assertEqual(result["frames"], [(17, 16, 1024)])
+            self.assertEqual(result["rows"][7][2][100], beat)
+            self.assertEqual(result["errors"], errors)
+
     def test_rejected_packet(self):
         records = [("R", 4), ("I", 3), ("B", 0, 0, model.KEY), ("B", 0, 1, 0x010012), ("I", 4)]
         result = model.run_stream(records)
