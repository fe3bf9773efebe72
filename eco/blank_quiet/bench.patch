--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=config", "+test=colour", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
+    "plusargs": ["+test=workload", "+test=config", "+test=colour", "+test=quiet", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
   },
   "spec": "doc/specification.rst",
   "model": "model/dmsc_model.py",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -190,7 +190,7 @@
     sensor_frame(stim, start, raw, 1024)
     stim.wait_until(start + 17 * 1024)
     for writes in ([(model.COLOUR_OFF, 2)], [(model.COLOUR_OFF, 0x8000)],
-                   [(model.COLOUR_OFF, 0), (0x06, 1)]):
+                   [(model.COLOUR_OFF, 0), (0x07, 1)]):
         stim.packet(writes)
         stim.idle(2)
 
@@ -421,15 +421,116 @@
     raw = scenes.scene("rectangles", 16, 708)
     sensor_frame(stim, start, raw, 1024)
 
-    # COLOUR_OFF left set for the testbench's reset after the case
+    # COLOUR_OFF and BLANK_QUIET left set for the testbench's reset after the case
     stim.wait_until(last_output(start, 16, 1024))
-    stim.packet([(model.COLOUR_OFF, 1)])
+    stim.packet([(model.COLOUR_OFF, 1), (model.BLANK_QUIET, 1)])
     finish(stim, last_output(start, 16, 1024))
     return stim, ("reset while idle, in mid-frame, in mid-packet and in the flush "
                   "lines, all of the minimum length, a frame at the first clock "
                   "taken after reset, the key as the first beat taken after "
                   "reset, in mid-line and in blanking, which never starts a packet, "
-                  "and COLOUR_OFF back at 0 after a reset")
+                  "and COLOUR_OFF and BLANK_QUIET back at 0 after a reset")
+
+
+def embedded_line(stim, beats):
+    for j in range(beats):
+        stim.beat(0x123000 + j, last=int(j == beats - 1))
+
+
+def cut_packet(stim, tail):
+    """A packet rejected at its 16th beat, followed at once by tail beats."""
+    stim.packet([(model.VAR_EPSILON, 7)] * 15, last=False)
+    for j in range(tail):
+        stim.beat(0x456000 + j)
+
+
+def quiet():
+    stim = Stimulus()
+    stim.reset(4)
+    stim.idle(10)
+
+    # BLANK_QUIET written before any frame, so its active copy stays 0
+    stim.packet([(model.BLANK_QUIET, 1)])
+    stim.idle(3)
+    embedded_line(stim, 40)
+    stim.idle(3)
+    stim.packet([(model.BLANK_QUIET, 0), (model.VAR_EPSILON, 64)])
+    stim.idle(3)
+    stim.packet([(model.BLANK_QUIET, 0xFFFE)])
+    stim.idle(3)
+    stim.packet([(model.COLOUR_OFF, 1), (model.BLANK_QUIET, 0x8000),
+                 (model.BLANK_QUIET, 0xFFFF)])
+    stim.idle(10)
+
+    # first frame, quiet and without colour
+    start = stim.clock
+    raw = scenes.scene("texture", 16, 1000)
+    sensor_frame(stim, start, raw, 1024)
+    stim.wait_until(start + 16 * 1024 + 5)
+    embedded_line(stim, 1024)
+    stim.idle(2)
+
+    # Cleared in blanking, so still quiet up to the next accepted start of
+    # frame, through the lines of a frame whose start comes one clock early
+    stim.packet([(model.BLANK_QUIET, 0xFFFE), (model.COLOUR_OFF, 0)])
+    stim.idle(2)
+    embedded_line(stim, 100)
+    early = blanking_end(start, 16, 1024) - 1
+    raw = scenes.scene("gradient", 3, 1001)
+    sensor_frame(stim, early, raw, 1024)
+
+    # second frame, every beat in blanking flagged
+    start = early + 3 * 1024 + 10
+    raw = scenes.scene("mixed", 16, 1002)
+    sensor_frame(stim, start, raw, 1024)
+    stim.wait_until(start + 16 * 1024 + 5)
+    embedded_line(stim, 30)
+    stim.idle(2)
+    cut_packet(stim, 10)
+    stim.idle(2)
+    stim.packet([(0x07, 1)])
+    embedded_line(stim, 5)
+    stim.idle(2)
+    stim.packet([(model.BLANK_QUIET, 1)])
+    stim.idle(2)
+    embedded_line(stim, 20)
+
+    # third frame, quiet, sent with 18 lines for 16, a TUSER beat and a short line
+    start = blanking_end(start, 16, 1024)
+    raw = scenes.scene("rectangles", 18, 1003)
+    sensor_frame(stim, start, raw, 1024, {5: ("user", 300), 9: ("short", 1000)})
+    stim.idle(5)
+    embedded_line(stim, 1024)
+    stim.idle(2)
+    cut_packet(stim, 10)
+    stim.idle(2)
+    stim.packet([(0x07, 1)])
+    embedded_line(stim, 5)
+    stim.idle(2)
+    stim.beat(0x000000, user=1)
+    embedded_line(stim, 5)
+
+    # reset after the last row, with BLANK_QUIET set in both copies
+    stim.wait_until(last_output(start, 16, 1024))
+    stim.idle(2)
+    embedded_line(stim, 20)
+    stim.reset(2)
+    stim.idle(3)
+    embedded_line(stim, 40)
+    stim.idle(10)
+
+    # fourth frame at the reset values
+    start = stim.clock
+    raw = scenes.scene("texture", 16, 1004)
+    sensor_frame(stim, start, raw, 1024)
+    stim.wait_until(start + 16 * 1024 + 5)
+    embedded_line(stim, 30)
+    finish(stim, last_output(start, 16, 1024))
+    return stim, ("BLANK_QUIET written with 0, 1, 32,768, 65,534 and 65,535, "
+                  "embedded lines, cut and rejected packets, lost and stray "
+                  "starts of frame and the lines of an over-long frame in "
+                  "blanking with the bit 0 and 1, and the bit back at 0 after "
+                  "a reset")
 
 
 def tall():
@@ -447,7 +548,7 @@
                            (model.LINE_PERIOD, 0), (model.BLACK_LEVEL, 4095),
                            (model.BLACK_LEVEL, 4096), (model.BLACK_LEVEL, 0x8000),
                            (model.VAR_EPSILON, 0), (model.COLOUR_OFF, 2),
-                           (model.COLOUR_OFF, 0x8000), (0x00, 1), (0x06, 1), (0x81, 40),
+                           (model.COLOUR_OFF, 0x8000), (0x00, 1), (0x07, 1), (0x81, 40),
                            (0xFF, 0xFFFF)):
         stim.packet([(address, value)])
         stim.idle(2)
@@ -464,7 +565,7 @@
                   "reach 64")
 
 
-RUNS = (workload, config, colour, lines, blanking, periods, edges, resets, tall)
+RUNS = (workload, config, colour, quiet, lines, blanking, periods, edges, resets, tall)
 
 
 # Files
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -59,10 +59,12 @@
 Runs
 ----
 
-All runs keep the reset value of FRAME_LINES (16), LINE_PERIOD (1,024) and
-COLOUR_OFF (0) unless the table says otherwise. Frames carry the scenes of
-the reference model (textures, rectangles, gradients, flat, saturated and
-black areas, and areas of constant pan with varying colour).
+All runs keep the reset value of FRAME_LINES (16), LINE_PERIOD (1,024),
+COLOUR_OFF (0) and BLANK_QUIET (0) unless the table says otherwise. Frames
+carry the scenes of the reference model (textures, rectangles, gradients,
+flat, saturated and black areas, and areas of constant pan with varying
+colour). The unknown address of the rejected writes is 0x07, because 0x06
+is BLANK_QUIET from release 2.4.
 
 ==========  =======  ======  ====  ============================================
 run         clocks   frames  rows  content
@@ -99,6 +101,32 @@
                                    and the one in row 8 follow their
                                    VAR_EPSILON or COLOUR_OFF write with a write
                                    to another address
+quiet       118,229  4       64    BLANK_QUIET written before any frame, so
+                                   that a 40-beat embedded line still gives 40
+                                   frame errors, then written with 0, 65,534
+                                   and, with COLOUR_OFF 1 in the same packet,
+                                   32,768 and 65,535. The first frame is quiet
+                                   and has no colour: a 1,024-beat embedded
+                                   line after it gives one frame error, and so
+                                   do a 100-beat line after 65,534 is written
+                                   in blanking and each line of a 3-line
+                                   frame whose start of frame comes one clock
+                                   early. The second frame is not quiet: a
+                                   30-beat line, the 10 beats after a packet
+                                   cut at beat 16 and the 5 after a packet
+                                   rejected at TLAST (address 0x07) each give a
+                                   frame error, and so does each beat of a
+                                   20-beat line after 1 is written. The third
+                                   frame is quiet and is sent with 18 lines for
+                                   16, a TUSER beat at beat 300 of line 5 and
+                                   a short line: one frame error for each
+                                   extra line, for the embedded line, for the
+                                   first beat after the rejected packet and for
+                                   a TUSER beat in blanking, none after the cut
+                                   packet. A reset after its last row leaves a
+                                   40-beat line with 40 frame errors, and the
+                                   fourth frame, with no packet before it, is
+                                   not quiet
 lines       87,132   3       48    a short line (TLAST at beat 1,000), a gap of
                                    five idle clocks, a missing TLAST, a
                                    1,027-beat line followed by a missing line,
@@ -137,16 +165,17 @@
                                    before a reset while idle and before a
                                    reset at the start of output row 2 of a
                                    frame without colour, each followed by a
-                                   frame with colour, and COLOUR_OFF set to 1
-                                   again at the end, so that the testbench's
-                                   reset after the case must clear it
+                                   frame with colour, and COLOUR_OFF and
+                                   BLANK_QUIET set to 1 again at the end, so
+                                   that the testbench's reset after the case
+                                   must clear them
 tall        278,763  1       260   packets of one write each, at and just past
                                    the limits of every register (FRAME_LINES
                                    0, 12, 16, 8,192, 8,196, 16,400 and 32,784,
                                    LINE_PERIOD 0, 1,023, 1,024 and 65,535,
                                    BLACK_LEVEL 4,095, 4,096 and 32,768,
                                    VAR_EPSILON 0, COLOUR_OFF 2 and 32,768) and
-                                   to the unknown addresses 0x00, 0x06, 0x81
+                                   to the unknown addresses 0x00, 0x07, 0x81
                                    and 0xFF, then a textured frame at
                                    FRAME_LINES 260, BLACK_LEVEL 30 and
                                    VAR_EPSILON 16, whose last tile row (64) is
