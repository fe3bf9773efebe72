DMSC interface
==============

The DMSC block takes one 2,048-column stripe of the sparse-CFA sensor as an
AXI4-Stream of raw pixels and returns the same stripe as a stream of full
pixels (pan, R, G and B). This page specifies everything that can be seen at
the ports, fully enough to verify the block from. The arithmetic behind each
output pixel is in the specification (*DMSC specification*, sections
"Directional infill" to "Pan-sharpening").

Clocks are counted as rising edges of ``clk_pix``. An input is *at clock t*
when it is sampled by edge t. An output *at clock t* is the value that edge t
leaves on the port, which the testbench samples before edge t+1.

Ports
-----

=================  ===  =====  =====  ==========================================
port               dir  width  edge   meaning
=================  ===  =====  =====  ==========================================
clk_pix            in   1      south  pixel clock, 9.8 ns (8.0 ns from 2.1 on)
rst_n              in   1      south  reset, active low
s_axis_tvalid      in   1      west   input beat present
s_axis_tdata       in   24     west   raw pixel x in [11:0], pixel x+1 in [23:12]
s_axis_tuser       in   1      west   start of frame
s_axis_tlast       in   1      west   end of line, or end of a packet
m_axis_tvalid      out  1      east   output beat present
m_axis_tdata       out  96     east   full pixel x in [47:0], x+1 in [95:48]
m_axis_tuser       out  1      east   first beat of a frame
m_axis_tlast       out  1      east   last beat of a row
stat_err           out  3      east   one-clock error pulses (see "Errors")
clk_scan           in   1      south  scan shift clock, 40 ns
scan_mode          in   1      south  test mode, selects clk_scan
scan_en            in   1      south  shift enable
scan_in            in   8      south  scan chain inputs
scan_out           out  8      south  scan chain outputs
=================  ===  =====  =====  ==========================================

A full pixel is ``{B, G, R, pan}`` with pan in bits [11:0], R in [23:12], G in
[35:24] and B in [47:36], each an unsigned 12-bit value. Beat j of a line or
row carries columns 2j and 2j+1.

Neither stream has TREADY. In functional mode ``scan_mode`` and ``scan_en``
are low and ``clk_scan`` may be stopped.

Input stream
------------

A sensor frame is a start-of-frame beat (TUSER high) followed by lines of
1,024 beats on consecutive clocks, TLAST on the last beat of each line. The
start of frame is beat 0 of line 0. Line n of a frame starts exactly
n x LINE_PERIOD clocks after the start of frame, where LINE_PERIOD is the
register of that name. The block never looks for a line start in the data:
it opens a window of 1,024 clocks at each expected line start, and the clock
offset within the window is the beat number.

For each clock of a window:

* a valid beat before or at the line's TLAST is taken as pixel data;
* a clock without a valid beat is filled with two zero pixels and flagged;
* a clock after an early TLAST is filled with zeros and flagged, and a valid
  beat there is dropped;
* a valid beat on the window's last clock without TLAST is taken and flagged.

A valid beat inside the frame but outside every window is dropped and
flagged. So a short, long, gapped or late line is cut, filled and flagged,
and never moves a later line.

Each pixel is corrected for black level as it is taken, with its own
frame's BLACK_LEVEL: ``max(raw - BLACK_LEVEL, 0)``. That includes the two
pixels of the start-of-frame beat (row 0, columns 0 and 1), which take the
value that their start of frame loads into the active set, not the previous
frame's. Filled pixels are 0 after correction.

The frame spans the clocks from its start of frame S through the last clock
of its last window, S + (FRAME_LINES - 1) x LINE_PERIOD + 1023. Outside that
span the block is *between frames*.

Start of frame
--------------

A beat with TUSER high is accepted as a start of frame when

* it is between frames, and
* it is at least ``(FRAME_LINES + 11) x LINE_PERIOD + 1024 + K`` clocks after
  the previous accepted start of frame (with that frame's registers), or it is
  the first one since reset.

That bound places it after the previous frame's last output beat. An accepted
start of frame copies the shadow registers to the active set, and the frame
runs with the active set to its end. A TUSER beat that is not accepted is
flagged as a frame error. Inside a frame it is otherwise treated as any other
beat: taken as pixels if it falls in a window, or dropped with a line error as
well if it falls outside every window or after an early TLAST. Between frames
it is dropped.
So an early frame is dropped until the next start of frame, and the frame
before it completes with its own configuration.

Output stream
-------------

Output row y of a frame with start of frame S leaves on 1,024 consecutive
clocks; beat j is at clock

    S + (y + 12) x LINE_PERIOD + K + j,    K = 58

so every pixel leaves exactly 12 line periods plus K clocks after it arrived.
``m_axis_tuser`` is high on beat 0 of row 0, and ``m_axis_tlast`` on beat
1,023 of every row. On every other clock ``m_axis_tvalid``, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are 0. A frame of FRAME_LINES lines
gives FRAME_LINES rows. The block makes the 12 line starts after the last
input line itself, at the frame's line period, so a frame always completes,
whatever arrives after its last line.

Minimum vertical blanking: the next start of frame is accepted from
(FRAME_LINES + 11) x LINE_PERIOD + 1024 + K clocks after the frame's start,
the clock after its last output beat. That is 12 x LINE_PERIOD + K + 1 clocks
after the last clock of the last input window. One clock earlier it is not
accepted.

Throughput is two pixels a clock within a row; a frame streamed with no gap
between lines gives 2.0 pixels a clock from its first to its last output beat
of each row, and rows follow one another at the line period.

Configuration packets
---------------------

A configuration packet is a burst of 1 to 16 valid beats on consecutive
clocks, TUSER low on each, TLAST on the last. Its first beat carries the key
``24'hC5A3E9``. Each later beat is a write, ``{address[23:16],
value[15:0]}``.

A packet starts only between frames, on a valid beat with TUSER low that
carries the key and follows a taken clock that was idle (``s_axis_tvalid``
low) or carried TLAST. The clock before it counts even when it was the last
clock of a frame's last window. Inside a frame every beat is pixel data,
whatever it carries.

The end of reset is not a packet boundary. Reset may end anywhere in a line,
and the block can't tell a pixel pair equal to the key from a key, so the
first beat taken after reset never starts a packet. A sender that configures
the block right after reset leaves one idle clock before the key. For
example, with reset released in mid-line and the key as the first beat taken,
that beat and the rest of the line are ordinary beats between frames, each
dropped with a frame error, and no register changes.

The writes are staged and reach the shadow registers only when the packet
ends correctly with TLAST, all at once; a later write to the same address in
one packet wins. The packet is rejected, with a configuration error on the
clock of the rejecting beat, and changes nothing when

* a write names an unknown address or a value outside the register's range
  (rejected at the TLAST beat),
* the 16th beat carries no TLAST (rejected at that beat),
* an idle clock comes before TLAST (rejected at the idle clock),
* a beat with TUSER high comes before TLAST (rejected at that beat, which is
  then judged as a start of frame).

After a rejection the following beats are ordinary beats between frames, each
dropped until an idle clock or TLAST allows a new packet. Each gives a frame
error, except where an active BLANK_QUIET of 1 quiets it (see "Registers").

Registers
---------

=======  ===========  =====  ==========================  ==========================================
address  name         reset  legal range                 meaning
=======  ===========  =====  ==========================  ==========================================
0x01     FRAME_LINES  16     16 to 8,192, multiple of 4  lines (and output rows) per frame
0x02     LINE_PERIOD  1,024  1,024 to 65,535             clocks from one line start to the next
0x03     BLACK_LEVEL  0      0 to 4,095                  subtracted from every raw pixel
0x04     VAR_EPSILON  64     0 to 65,535                 added to the scaled pan variance before
                                                         its reciprocal
0x05     COLOUR_OFF   0      0 to 1                      1 sets R, G and B of every output pixel
                                                         to 0 (from release 1.1)
0x06     BLANK_QUIET  0      0 to 65,535; bit 0 used,    1 quiets the frame errors of beats between
                             bits 15:1 ignored           frames (from release 2.4)
=======  ===========  =====  ==========================  ==========================================

Each register has a shadow copy, written by packets, and an active copy, which
the frame uses. Both are set to the reset values by reset. The active copy is
loaded from the shadow at each accepted start of frame, so a packet that ends
during a frame (between its last input line and its end) takes effect at the
next frame.

COLOUR_OFF was added in release 1.1. While a frame's active COLOUR_OFF is 1,
every beat of its output rows carries R, G and B as 0 in both pixels, and pan
as usual. The beats' timing, ``m_axis_tvalid``, ``m_axis_tuser`` and
``m_axis_tlast`` do not change. An output row always shows its own frame's
setting. An accepted start of frame comes one clock after the previous
frame's last output beat at the earliest (see "Start of frame"), and the
active set is loaded on the clock after it, so no earlier than two clocks
after that beat. The setting reaches the output data register one clock
later still, long before the new frame's first row.

In release 1.0 address 0x05 is unknown, so a packet writing 0 or 1 there is
rejected with a configuration error. From release 1.1 such a packet is
accepted, and only a value of 2 or more at 0x05 is rejected.

BLANK_QUIET was added in release 2.4. A camera's sensor may send embedded
data lines (TVALID high, TUSER low) in vertical blanking; without the
register every such beat is dropped with a frame error, 1,024 pulses a line.
Every 16-bit value is legal, and only bit 0 is used. Like every register it
has a shadow copy, written by packets and committed at TLAST, and an active
copy, loaded at each accepted start of frame, which governs the frame errors
from that start of frame to the next accepted one. The rules, one case each:

* While the active bit is 1, a valid beat between frames with TUSER low that
  is neither a packet beat nor the start of a packet is dropped, and gives a
  frame error only when it is the first beat after an idle clock or after a
  TLAST beat (the boundary on which a packet may start). A blanking line of
  beats on consecutive clocks so gives one pulse, and so does each line of a
  frame whose start of frame was lost, and each extra line of an over-long
  frame.
* While the active bit is 0, every such beat gives a frame error, as in
  release 2.3.
* A beat with TUSER high that is not accepted as a start of frame gives a
  frame error whatever the bit.
* The beats after a rejected packet are ordinary beats between frames and
  follow the bit.
* Line and configuration errors, the pixels, the timing and every other
  register do not change with the bit.
* A write to 0x06 is rejected as an unknown address up to release 2.3, and
  accepted from release 2.4.

Errors
------

``stat_err`` bits are one-clock pulses, exactly 3 clocks after the clock on
which the input that causes them was sampled. Bits can pulse together.

===  ==============  ==========================================================
bit  name            pulses for
===  ==============  ==========================================================
0    line error      each window clock that is filled, each dropped valid beat
                     inside a frame, a window's last beat without TLAST
1    frame error     each valid beat between frames that is neither a packet
                     beat nor an accepted start of frame (while the active
                     BLANK_QUIET is 1, only such a beat on the packet
                     boundary), and each TUSER beat that is not accepted
2    config error    each rejected packet, at its rejecting clock
===  ==============  ==========================================================

A pulse is lost when ``rst_n`` is low on any clock from the one after its
cause to the one of the pulse.

A line error belongs to the frame whose span holds the clock that caused it,
and so to the output frame that leaves 12 line periods plus K later. Frame and
configuration errors belong to no frame.

Reset
-----

``rst_n`` is asynchronous in assertion: as it falls, ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast`` and ``stat_err`` go to 0, and every frame,
packet and line state is cleared; ``m_axis_tdata`` is 0 from the first clock
edge with ``rst_n`` low. Release is synchronous. Let t be the first clock at
which ``rst_n`` is sampled high. Inputs at t and t+1 are ignored, and the
first beat taken is the one at clock t+2, which may start a frame but never
a packet (see Configuration packets). The minimum reset is ``rst_n`` low at
two consecutive clock edges.

Reset returns both register sets to their reset values and drops any frame in
progress; its remaining rows never leave. The memories keep their contents,
and no value read from them in a new frame before it is written reaches an
output. There is
one clock domain in functional mode, so this is the only reset case.

``rst_n`` must be low across every change of ``scan_mode``.

Shared resources
----------------

Requests meet on one resource in two places inside the block, and neither can
be seen at the ports.

* Tile memory: each of the three macros serves the statistics writes, the
  solver's reads and writes and the sharpener's reads. Statistics writes and
  sharpener reads never fall on the same macro in one clock and take priority;
  a solver access waits at most one clock. The outcome is fixed: every read
  returns the word written for the current frame and row.
* Pan delay: writes take priority over reads, reads are fetched ahead, and the
  outcome is fixed: every output pixel carries the pan value of its own
  column and row.

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` high) ``clk_scan`` shifts eight
chains, ``scan_in[i]`` to ``scan_out[i]``. The SRAMs are disabled while
``scan_en`` is high. Capture uses ``clk_scan`` with ``scan_en`` low.
In test mode ``rst_n`` drives the control registers' resets directly, so it
must stay high while a pattern is shifted and captured.
