--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=config", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
+    "plusargs": ["+test=workload", "+test=config", "+test=colour", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
   },
   "spec": "doc/specification.rst",
   "model": "model/dmsc_model.py",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -164,6 +164,63 @@
                   "pixel data, FRAME_LINES below and above the sensor's frame")
 
 
+def colour():
+    stim = Stimulus()
+    stim.reset(4)
+    stim.idle(10)
+
+    # Most packets follow a COLOUR_OFF or VAR_EPSILON write with another
+    # address, so that the register takes its staged value at TLAST.
+    stim.packet([(model.VAR_EPSILON, 0), (model.COLOUR_OFF, 0)])
+    stim.idle(10)
+
+    # first frame, COLOUR_OFF set in output row 8 and an early start of frame
+    start = stim.clock
+    raw = scenes.scene("texture", 16, 900)
+    sensor_frame(stim, start, raw, 1024)
+    row_8 = start + 20 * 1024 + model.K
+    stim.wait_until(row_8 + 498)
+    stim.packet([(model.COLOUR_OFF, 1), (model.BLACK_LEVEL, 0)])
+    stim.wait_until(row_8 + 2 * 1024 + 300)
+    stim.beat(0x000000, user=1)
+
+    # second frame at the minimum blanking, rejected writes in its flush lines
+    start = blanking_end(start, 16, 1024)
+    raw = scenes.scene("mixed", 16, 901)
+    sensor_frame(stim, start, raw, 1024)
+    stim.wait_until(start + 17 * 1024)
+    for writes in ([(model.COLOUR_OFF, 2)], [(model.COLOUR_OFF, 0x8000)],
+                   [(model.COLOUR_OFF, 0), (0x06, 1)]):
+        stim.packet(writes)
+        stim.idle(2)
+
+    # third frame, a clearing packet cut by its start of frame
+    start = blanking_end(start, 16, 1024)
+    stim.wait_until(start - 2)
+    stim.packet([(model.COLOUR_OFF, 0)], last=False)
+    raw = scenes.scene("rectangles", 16, 902)
+    sensor_frame(stim, start, raw, 1024)
+
+    # fourth frame, cleared by a packet ending on the clock before it
+    start = blanking_end(start, 16, 1024)
+    stim.wait_until(start - 5)
+    stim.packet([(model.VAR_EPSILON, 65535), (model.COLOUR_OFF, 1), (model.COLOUR_OFF, 0),
+                 (model.BLACK_LEVEL, 0)])
+    raw = scenes.scene("mixed", 16, 903)
+    sensor_frame(stim, start, raw, 1024)
+
+    # fifth frame, set after the fourth frame's last row
+    stim.wait_until(last_output(start, 16, 1024))
+    stim.packet([(model.COLOUR_OFF, 1)])
+    start = blanking_end(start, 16, 1024) + 1000
+    raw = scenes.scene("texture", 16, 904)
+    sensor_frame(stim, start, raw, 1024)
+    finish(stim, last_output(start, 16, 1024))
+    return stim, ("COLOUR_OFF set and cleared during the flush lines and in "
+                  "blanking, taking effect at the next frame, and its rejected "
+                  "writes")
+
+
 def lines():
     stim = Stimulus()
     stim.reset(4)
@@ -338,11 +395,41 @@
     start = stim.clock
     raw = scenes.scene("mixed", 20, 705, black_level=100)
     sensor_frame(stim, start, raw, 1030)
-    finish(stim, last_output(start, 20, 1030))
+
+    # COLOUR_OFF set, then a reset while idle
+    stim.wait_until(last_output(start, 20, 1030))
+    stim.packet([(model.COLOUR_OFF, 1)])
+    stim.idle(10)
+    stim.reset(2)
+    stim.idle(10)
+    start = stim.clock
+    raw = scenes.scene("texture", 16, 706)
+    sensor_frame(stim, start, raw, 1024)
+
+    # reset as row 2 of a frame without colour would start
+    stim.wait_until(start + 17 * 1024)
+    stim.packet([(model.COLOUR_OFF, 1)])
+    start = blanking_end(start, 16, 1024)
+    raw = scenes.scene("gradient", 16, 707)
+    sensor_frame(stim, start, raw[:14], 1024)
+    stim.wait_until(start + 14 * 1024)
+    for j in range(model.K):
+        stim.beat(pixels(raw, 14, j))
+    stim.reset(2)
+    stim.idle(20)
+    start = stim.clock
+    raw = scenes.scene("rectangles", 16, 708)
+    sensor_frame(stim, start, raw, 1024)
+
+    # COLOUR_OFF left set for the testbench's reset after the case
+    stim.wait_until(last_output(start, 16, 1024))
+    stim.packet([(model.COLOUR_OFF, 1)])
+    finish(stim, last_output(start, 16, 1024))
     return stim, ("reset while idle, in mid-frame, in mid-packet and in the flush "
                   "lines, all of the minimum length, a frame at the first clock "
-                  "taken after reset, and the key as the first beat taken after "
-                  "reset, in mid-line and in blanking, which never starts a packet")
+                  "taken after reset, the key as the first beat taken after "
+                  "reset, in mid-line and in blanking, which never starts a packet, "
+                  "and COLOUR_OFF back at 0 after a reset")
 
 
 def tall():
@@ -359,7 +446,8 @@
                            (model.LINE_PERIOD, 1024), (model.LINE_PERIOD, 65535),
                            (model.LINE_PERIOD, 0), (model.BLACK_LEVEL, 4095),
                            (model.BLACK_LEVEL, 4096), (model.BLACK_LEVEL, 0x8000),
-                           (model.VAR_EPSILON, 0), (0x00, 1), (0x05, 1), (0x81, 40),
+                           (model.VAR_EPSILON, 0), (model.COLOUR_OFF, 2),
+                           (model.COLOUR_OFF, 0x8000), (0x00, 1), (0x06, 1), (0x81, 40),
                            (0xFF, 0xFFFF)):
         stim.packet([(address, value)])
         stim.idle(2)
@@ -376,7 +464,7 @@
                   "reach 64")
 
 
-RUNS = (workload, config, lines, blanking, periods, edges, resets, tall)
+RUNS = (workload, config, colour, lines, blanking, periods, edges, resets, tall)
 
 
 # Files
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -59,10 +59,10 @@
 Runs
 ----
 
-All runs keep the reset value of FRAME_LINES (16) and LINE_PERIOD (1,024)
-unless the table says otherwise. Frames carry the scenes of the reference
-model (textures, rectangles, gradients, flat, saturated and black areas, and
-areas of constant pan with varying colour).
+All runs keep the reset value of FRAME_LINES (16), LINE_PERIOD (1,024) and
+COLOUR_OFF (0) unless the table says otherwise. Frames carry the scenes of
+the reference model (textures, rectangles, gradients, flat, saturated and
+black areas, and areas of constant pan with varying colour).
 
 ==========  =======  ======  ====  ============================================
 run         clocks   frames  rows  content
@@ -80,6 +80,25 @@
                                    first beat of a line and at beat 1,010 of
                                    another; a 20-line sensor frame at
                                    FRAME_LINES 16 and a 16-line one at 20
+colour      144,741  5       80    COLOUR_OFF set to 1 in the middle of output
+                                   row 8 of the first frame, followed by a
+                                   TUSER beat that is not accepted, so the
+                                   first frame keeps its colour and the second
+                                   has none; writes of 2, of 32,768 and of 0
+                                   with an unknown address, all rejected, and
+                                   a write of 0 cut by the third frame's start
+                                   of frame, so the third has no colour either;
+                                   writes of 1 and then 0 in one packet ending
+                                   on the clock before the fourth frame, which
+                                   has colour; 1 written just after the fourth
+                                   frame's last row, so the fifth has none. The
+                                   second to fourth frames follow at the
+                                   minimum blanking. VAR_EPSILON is 0 for the
+                                   first frame and 65,535 from the fourth. The
+                                   packets before the first and fourth frames
+                                   and the one in row 8 follow their
+                                   VAR_EPSILON or COLOUR_OFF write with a write
+                                   to another address
 lines       87,132   3       48    a short line (TLAST at beat 1,000), a gap of
                                    five idle clocks, a missing TLAST, a
                                    1,027-beat line followed by a missing line,
@@ -98,7 +117,7 @@
                                    and on the first and last tile rows, flat,
                                    saturated and black areas, at FRAME_LINES 16
                                    and 24
-resets      149,235  6       61    two-clock resets while idle, in mid-frame
+resets      221,135  9       95    two-clock resets while idle, in mid-frame
                                    (cutting pending line errors), in mid-packet
                                    and during the flush lines at the start of
                                    row 9; a start of frame on the first clock
@@ -114,15 +133,22 @@
                                    same writes as a packet on the first beat
                                    taken (refused) and again after one idle
                                    clock (taken), and a frame of 20 lines at
-                                   LINE_PERIOD 1,030
-tall        278,755  1       260   packets of one write each, at and just past
+                                   LINE_PERIOD 1,030. Then COLOUR_OFF set to 1
+                                   before a reset while idle and before a
+                                   reset at the start of output row 2 of a
+                                   frame without colour, each followed by a
+                                   frame with colour, and COLOUR_OFF set to 1
+                                   again at the end, so that the testbench's
+                                   reset after the case must clear it
+tall        278,763  1       260   packets of one write each, at and just past
                                    the limits of every register (FRAME_LINES
                                    0, 12, 16, 8,192, 8,196, 16,400 and 32,784,
                                    LINE_PERIOD 0, 1,023, 1,024 and 65,535,
                                    BLACK_LEVEL 4,095, 4,096 and 32,768,
-                                   VAR_EPSILON 0) and to the unknown addresses
-                                   0x00, 0x05, 0x81 and 0xFF, then a textured
-                                   frame at FRAME_LINES 260, BLACK_LEVEL 30
-                                   and VAR_EPSILON 16, whose last tile row
-                                   (64) is the first with bit 6 set
+                                   VAR_EPSILON 0, COLOUR_OFF 2 and 32,768) and
+                                   to the unknown addresses 0x00, 0x06, 0x81
+                                   and 0xFF, then a textured frame at
+                                   FRAME_LINES 260, BLACK_LEVEL 30 and
+                                   VAR_EPSILON 16, whose last tile row (64) is
+                                   the first with bit 6 set
 ==========  =======  ======  ====  ============================================
