--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=config", "+test=colour", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
+    "plusargs": ["+test=workload", "+test=config", "+test=colour", "+test=quiet", "+test=boundary", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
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
 
@@ -421,15 +421,171 @@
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
+
+
+def boundary():
+    stim = Stimulus()
+    stim.reset(4)
+    stim.idle(10)
+    stim.packet([(model.BLANK_QUIET, 1)])
+    stim.idle(10)
+
+    # Quiet frame whose last line ends without TLAST, a line error 3 clocks
+    # after that beat. With the bit at 1 only the first beat after an idle
+    # clock or a TLAST beat gives a frame error, so the key and two writes
+    # that follow at once are no packet and give no error.
+    start = stim.clock
+    raw = scenes.scene("texture", 16, 1100)
+    sensor_frame(stim, start, raw, 1024, {15: ("no_last",)})
+    stim.packet([(model.BLANK_QUIET, 0), (model.COLOUR_OFF, 1)])
+    stim.idle(5)
+
+    # Packets rejected at an idle clock, with a configuration error 3 clocks
+    # after it. The idle clock is a packet boundary, so the embedded line
+    # after it gives one frame error, 4 clocks after the idle clock, and the
+    # key after it starts a packet.
+    stim.packet([(model.COLOUR_OFF, 1), (model.BLANK_QUIET, 0)], last=False)
+    stim.idle(1)
+    embedded_line(stim, 20)
+    stim.idle(5)
+    stim.packet([(model.COLOUR_OFF, 1), (model.BLANK_QUIET, 0)], last=False)
+    stim.idle(1)
+    stim.packet([(model.VAR_EPSILON, 100)])
+    stim.idle(5)
+
+    # The key inside embedded lines is no packet start, so each line gives
+    # one frame error, on its first beat, and the writes change nothing.
+    for j in range(10):
+        stim.beat(0x789000 + j)
+    stim.packet([(model.BLANK_QUIET, 0), (model.COLOUR_OFF, 1)])
+    stim.idle(5)
+    for j in range(10):
+        stim.beat(0x789000 + j)
+    stim.beat(model.KEY)
+    embedded_line(stim, 20)
+
+    # Second frame, quiet, with colour and VAR_EPSILON 100. The sensor sends
+    # 17 lines. The 16th ends without TLAST, a line error, so the 17th that
+    # follows at once gives no frame error.
+    start = blanking_end(start, 16, 1024)
+    raw = scenes.scene("mixed", 17, 1101)
+    sensor_frame(stim, start, raw, 1024, {15: ("no_last",)})
+    stim.idle(5)
+    embedded_line(stim, 30)
+    finish(stim, last_output(start, 16, 1024))
+    return stim, ("with BLANK_QUIET 1, beats at once after a last window without "
+                  "TLAST, the beat after a packet rejected at an idle clock, and "
+                  "the key inside embedded lines")
 
 
 def tall():
@@ -447,7 +603,7 @@
                            (model.LINE_PERIOD, 0), (model.BLACK_LEVEL, 4095),
                            (model.BLACK_LEVEL, 4096), (model.BLACK_LEVEL, 0x8000),
                            (model.VAR_EPSILON, 0), (model.COLOUR_OFF, 2),
-                           (model.COLOUR_OFF, 0x8000), (0x00, 1), (0x06, 1), (0x81, 40),
+                           (model.COLOUR_OFF, 0x8000), (0x00, 1), (0x07, 1), (0x81, 40),
                            (0xFF, 0xFFFF)):
         stim.packet([(address, value)])
         stim.idle(2)
@@ -464,7 +620,7 @@
                   "reach 64")
 
 
-RUNS = (workload, config, colour, lines, blanking, periods, edges, resets, tall)
+RUNS = (workload, config, colour, quiet, boundary, lines, blanking, periods, edges, resets, tall)
 
 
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
@@ -99,6 +101,48 @@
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
+boundary    57,550   2       32    BLANK_QUIET 1 from the first frame, whose
+                                   last line ends without TLAST: the key and
+                                   two writes (BLANK_QUIET 0, COLOUR_OFF 1)
+                                   that follow it at once are no packet and
+                                   give no error. Two packets rejected at an
+                                   idle clock, the first followed by a 20-beat
+                                   embedded line, which gives one frame error,
+                                   the second by a packet (VAR_EPSILON 100),
+                                   which is taken. The key at beat 10 of two
+                                   embedded lines, once followed by the same
+                                   legal writes up to TLAST: one frame error
+                                   for each line and no packet. The second
+                                   frame is quiet, has colour and VAR_EPSILON
+                                   100, and is sent with 17 lines, the 16th
+                                   without TLAST: no frame error for the 17th
+                                   line, and one for a later 30-beat line
 lines       87,132   3       48    a short line (TLAST at beat 1,000), a gap of
                                    five idle clocks, a missing TLAST, a
                                    1,027-beat line followed by a missing line,
@@ -137,16 +181,17 @@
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
--- a/tests/unit/seq/run_seq.py
+++ b/tests/unit/seq/run_seq.py
@@ -361,10 +361,145 @@
     return s
 
 
+def stray(s, rng, beats, key_at=None, last=True):
+    """Beats between frames on consecutive clocks, the key at beat key_at."""
+    for j in range(beats):
+        data = KEY if j == key_at else rng.getrandbits(24)
+        s.beat(data, last=int(last and j == beats - 1))
+
+
+def blanking_traffic(s, rng, until):
+    """Random stray lines, keys, packets, idle clocks and TUSER beats up to clock until."""
+    while s.clock < until - 60:
+        choice = rng.random()
+        if choice < 0.25:
+            s.idle(rng.randrange(1, 6))
+        elif choice < 0.55:
+            beats = rng.randrange(1, 41)
+            key_at = rng.randrange(0, beats) if rng.random() < 0.3 else None
+            stray(s, rng, beats, key_at, last=rng.random() < 0.7)
+        elif choice < 0.8:
+            writes = [(rng.choice([3, 4, 5, 6, 6, 7]), rng.getrandbits(16) if rng.random() < 0.5
+                       else rng.randrange(0, 2)) for _ in range(rng.randrange(0, 4))]
+            s.packet(writes, last=rng.random() < 0.7)
+        elif choice < 0.9:
+            s.beat(rng.getrandbits(24), user=1, last=rng.getrandbits(1))
+        else:
+            s.packet([(4, 1)] * 15, last=False)
+
+
+def blank_quiet(rng):
+    """BLANK_QUIET from release 2.4, directed cases, then random frames and blanking."""
+    s = Stimulus()
+    s.reset(3)
+    s.idle(3)
+
+    # Written before any frame, so every stray beat still gives a frame
+    # error. The packet that COLOUR_OFF 2 rejects, although a later write
+    # sets 0, leaves a staged 0 at 0x06 that the next packet must not commit.
+    s.packet([(6, 1)])
+    s.idle(2)
+    stray(s, rng, 6)
+    s.idle(2)
+    s.packet([(6, 0xFFFE), (4, 64)])
+    s.idle(1)
+    s.packet([(6, 0x8001), (3, 0)])
+    s.idle(1)
+    s.packet([(6, 0), (5, 2), (5, 0)])
+    s.idle(1)
+    s.packet([(3, 5)])
+    s.idle(2)
+
+    # Quiet frame, its last window without TLAST and beats right after it,
+    # which give no frame error. A TUSER beat gives one whatever the bit.
+    start = s.clock
+    s.frame(rng, start, 16, 1024, {15: ("no_last",)})
+    stray(s, rng, 5)
+    s.idle(3)
+    s.beat(rng.getrandbits(24), user=1)
+    stray(s, rng, 4, last=False)
+    s.idle(2)
+
+    # Packets rejected at an idle clock, at TLAST and at beat 16. The beats
+    # after the first two follow a packet boundary and give one frame error.
+    s.packet([(1, 20)], last=False)
+    s.idle(1)
+    stray(s, rng, 4)
+    s.packet([(7, 1)])
+    stray(s, rng, 4)
+    s.idle(1)
+    s.packet([(4, 9)] * 15, last=False)
+    stray(s, rng, 4)
+    s.idle(2)
+
+    # the key in mid-line, no packet start, once with legal writes up to TLAST
+    stray(s, rng, 3, last=False)
+    s.packet([(6, 0), (5, 1)])
+    s.idle(1)
+    stray(s, rng, 12, key_at=4)
+    s.idle(2)
+
+    # Cleared in blanking, so quiet up to the next accepted start of frame,
+    # through the lines of a frame whose start of frame comes one clock early
+    s.packet([(6, 0)])
+    s.idle(1)
+    stray(s, rng, 5)
+    early = blanking_end(start, 16, 1024) - 1
+    s.wait_until(early)
+    s.frame(rng, early, 3, 1024)
+    start = s.clock + 7
+    s.wait_until(start)
+    s.frame(rng, start, 16, 1024, {15: ("no_last",)})
+    stray(s, rng, 5)
+    s.idle(2)
+    s.packet([(6, 1)])
+    s.wait_until(blanking_end(start, 16, 1024))
+
+    # quiet frame, then a reset in blanking returns both copies to 0
+    start = s.clock
+    s.frame(rng, start, 16, 1024)
+    s.idle(2)
+    stray(s, rng, 5)
+    s.idle(2)
+    s.reset(2)
+    s.idle(3)
+    stray(s, rng, 5)
+    s.idle(2)
+
+    # random frames, each with its own BLANK_QUIET, and random blanking
+    geometry = [(16, 1024)] * 3
+    end = s.clock
+    for _ in range(4):
+        period = rng.choice([1024, 1030])
+        writes = [(2, period), (6, rng.getrandbits(16)), (3, rng.randrange(0, 200))]
+        rng.shuffle(writes)
+        s.packet(writes)
+        s.idle(rng.randrange(1, 4))
+        s.wait_until(max(s.clock, end))
+        start = s.clock
+        faults = {}
+        if rng.random() < 0.7:
+            faults[15] = ("no_last",)
+        s.frame(rng, start, 16, period, faults)
+        if faults:
+            stray(s, rng, rng.randrange(1, 30), last=rng.random() < 0.5)
+        end = blanking_end(start, 16, period)
+        blanking_traffic(s, rng, end - 200)
+        if rng.random() < 0.5:
+            # early start of frame, so the frame is lost and its lines are stray
+            s.wait_until(end - 1)
+            s.frame(rng, end - 1, 2, 1024)
+        s.idle(rng.randrange(2, 6))
+        geometry.append((16, period))
+    s.idle(200)
+    s.expect_frames(*geometry)
+    return s
+
+
 SCENARIOS = {"basic": basic, "config": config, "lines": lines, "resets": resets,
              "long_period": long_period,
              "random1": random_stream, "random2": random_stream, "random3": random_stream,
-             "reset_in_line": reset_in_line, "tall": tall}
+             "reset_in_line": reset_in_line, "tall": tall, "blank_quiet": blank_quiet}
 
 
 # Reference
