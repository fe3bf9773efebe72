DMSC specification
==================

The DMSC block rebuilds a dense colour image from one 2,048-column stripe of
a sparse-CFA sensor. Every 4x4 tile of the sensor is clear (panchromatic)
except its centre 2x2, which holds one R-G-G-B block. The block fills pan at
the four colour sites, measures colour and pan at each block, fits each colour
on pan over a 3x3-tile window, and forms R, G and B from pan at every pixel
with coefficients interpolated between tile centres. It takes two raw pixels
and gives two full pixels on every clock of ``clk_pix`` at 102 MHz. The ports,
packets, registers, errors and reset are specified in the interface page
(*DMSC interface*); this page specifies what the block computes and how it is
built.

Geometry
--------

We write x for the column (0 to 2,047), y for the row (0 to H-1, H =
FRAME_LINES), tx = x div 4 (0 to 511) for the tile column and T = y div 4
(0 to H/4-1) for the tile row. Within a tile, (y mod 4, x mod 4) is the local
position. The colour sites are

=========  ==========
local      site
=========  ==========
(1, 1)     R
(1, 2)     G1
(2, 1)     G2
(2, 2)     B
=========  ==========

and every other position is pan. The centre of tile (T, tx) is at
(4T + 1.5, 4tx + 1.5).

I(y, x) is the raw pixel after black-level correction (12 bits). Outside the
image the edge pixel stands in: E(y, x) = I(clamp(y, 0, H-1), clamp(x, 0,
2047)). Note that every position that is clamped is a pan position, and so is
the pixel that replaces it, because rows 0 and H-1 and columns 0 and 2,047 are
all pan.

All arithmetic below is on integers. ``a >> s`` is an arithmetic shift right
(floor division by 2^s, also for negative a), ``floor`` rounds toward minus
infinity, and ``sat(v, lo, hi)`` clamps v to [lo, hi].

Directional infill
------------------

The pan value D(y, x) is I(y, x) at pan sites. At a colour site it is filled
from the smoothest of four directions in the 5x5 window centred on the site.

For each direction d = (dy, dx) in the order H = (0, 1), V = (1, 0),
D = (1, 1), A = (1, -1), take the four samples L(k) = E(y + k dy, x + k dx),
k in {-2, -1, 1, 2}. Sample k is a *pan sample* if its position (before
clamping) is a pan position. The samples at k = -2 and k = 2 are always pan.
Within the 2x2 block at most one of k = -1 and k = 1 is a colour site.

* The gradient g(d) is the sum of absolute differences between consecutive
  pan samples, taken in order of k (the site itself is skipped). With all four
  pan it has three terms, else two.
* The two neighbours are a = L(ka), the pan sample with the largest negative
  k, and b = L(kb), the pan sample with the smallest positive k. Their
  distances are da = -ka and db = kb, and da + db is 2 or 3.
* The estimate is

  - (a + b + 1) >> 1 when da = db = 1,
  - floor((2a + b + 1) / 3) when da = 1 and db = 2,
  - floor((a + 2b + 1) / 3) when da = 2 and db = 1.

The direction with the smallest gradient wins, the earlier one in the order
H, V, D, A on a tie, and D(y, x) is its estimate.

Example: at the R site of a tile, direction H has pan samples at k = -2, -1
and 2 (k = 1 is G1), so g(H) = \|L(-1) - L(-2)\| + \|L(2) - L(-1)\|, a = L(-1),
b = L(2), and the estimate is floor((2a + b + 1) / 3).

Tile statistics
---------------

The statistics of tile (T, tx) are four 12-bit values:

* R = I(4T+1, 4tx+1) and B = I(4T+2, 4tx+2),
* G = (I(4T+1, 4tx+2) + I(4T+2, 4tx+1) + 1) >> 1,
* P = (D(4T+1, 4tx+1) + D(4T+1, 4tx+2) + D'(4T+2, 4tx+1) + D'(4T+2, 4tx+2) + 2) >> 2.

D' is the infill of the lower two sites computed with row 4T+4 replaced by row
4T+3 (on top of the edge rule). The statistics are written while row 4T+3
arrives, before row 4T+4 exists, so the pan mean of the lower sites uses this
four-row estimate. The output image uses D, with the full window.

Regression solver
-----------------

For tile (T, tx) the window is the nine tiles of rows clamp(T-1), T,
clamp(T+1) and columns clamp(tx-1), tx, clamp(tx+1), with rows clamped to
[0, H/4-1] and columns to [0, 511], so edge tiles count twice. Over the nine
statistics, for each colour C in R, G, B:

====================  ============================  =======================
sum                   definition                    range
====================  ============================  =======================
SP                    sum of P                      0 to 36,855 (16 bits)
SPP                   sum of P^2                    under 2^28
SC                    sum of C                      0 to 36,855
SCP                   sum of C x P                  under 2^28
V                     9 SPP - SP^2                  0 to under 2^31
CV                    9 SCP - SC x SP               signed, under 2^31
====================  ============================  =======================

V and CV are 81 times the pan variance and the covariance. The slope C/P is
CV / (V + VAR_EPSILON), from a normalized reciprocal:

1. DN = V + VAR_EPSILON, and DN = 1 where that is 0.
2. e is the position of the leading one of DN (0 to 31). The mantissa is
   M = DN >> (e - 15) for e >= 15 and M = DN << (15 - e) otherwise, so
   2^15 <= M < 2^16.
3. The seed is S0 = floor(2^23 / (129 + 2i)) with i = M[14:9], a 64-entry
   table.
4. One Newton step: ERR = 2^31 - M x S0, S1 = min(S0 + ((S0 x (ERR >> 10)) >> 21),
   65535). S1 is 2^31 / M to within 8e-5 and ERR >> 10 lies within 16 signed
   bits (see "Coefficient word" for the measured figures).
5. CN = sat(CV >> (e - 13), -32768, 32767) for e >= 13, and
   CN = sat(CV << (13 - e), -32768, 32767) otherwise.
6. The slope is SL = sat((CN x S1 + 2^19) >> 20, -1024, 1023), a signed
   value in units of 2^-9 (range -2 to just under 2).
7. The offset is OF = sat(floor((512 SC - SL x SP + 18,432) / 36,864), -512, 511),
   a signed value in units of 8 pixel codes (range -4,096 to 4,088).

The offset is the colour mean minus slope times pan mean, so the fit is exact
at the window's mean pan up to the offset's step. Where pan is flat (V = 0),
CV is 0 and the slope is 0, so the colour is its window mean.

Coefficient word
----------------

The three slopes and three offsets of a tile fit one 64-bit word:

=======  ==================  =======  ==================
bits     field               bits     field
=======  ==================  =======  ==================
[10:0]   SL of R             [42:33]  OF of R
[21:11]  SL of G             [52:43]  OF of G
[32:22]  SL of B             [62:53]  OF of B
[63]     0
=======  ==================  =======  ==================

What the format costs, against the same fit in real numbers: the slope is
rounded to 2^-9 (0.5 step), which moves a colour by at most 4 codes at a pan
distance of 4,095 from the window mean; the offset is rounded to 8 codes
(4 codes at most); slopes beyond [-2, 2) and offsets beyond [-4,096, 4,088]
saturate. So a flat area at full scale comes out at 4,088, because its slope
is 0 and its offset saturates at 4,088.

On the test scenes, wherever the real-number fit lies within the word's
range, the reference model measures a colour error of at most 6.2 codes
(mean 1.3) at VAR_EPSILON 64, and a slope error of at most 0.57 of its step.
On scenes with sharp colour edges 18% to 30% of the pixels have a fit out of
range, mostly where slope and offset both saturate, and there the colour
departs from the unclamped fit by 110 to 310 codes on average. The reciprocal
S1 is within 7.4e-5 of 2^31 / M over every mantissa, and ERR >> 10 lies within
-16,162 and 16,288.

Statistics word
---------------

The tile memory holds statistics as ``{16'h0, P, B, G, R}``, R in [11:0],
G in [23:12], B in [35:24] and P in [47:36].

Pan-sharpening
--------------

Output pixel (y, x) takes the coefficients of the four tile centres around
it. Vertically, tA = floor((y - 2) / 4), tB = tA + 1, wB = 2 ((y - 2) mod 4) + 1
(1, 3, 5 or 7) and wA = 8 - wB; the rows are then clamped to [0, H/4-1].
Horizontally the same with x, giving uA, uB, vA and vB over tile columns
clamped to [0, 511]. For each of the six fields k (as signed integers):

    h(k) = vA (wA k(tA, uA) + wB k(tB, uA)) + vB (wA k(tA, uB) + wB k(tB, uB))

h of a slope is in units of 2^-15 and h of an offset in units of 1/8. Each
colour is then

    C = sat((h(SL of C) x D(y, x) + h(OF of C) x 2^12 + 2^14) >> 15, 0, 4095)

and the output pixel is {B, G, R, D(y, x)}. Rows 0 and 1 take both
coefficient rows from tile row 0, and rows H-2 and H-1 both from the last, so
the weights there do not matter.

Line schedule
-------------

Line time n is the period that starts at the start of input line n, S + n x
LINE_PERIOD. The sequencer makes FRAME_LINES + 12 line starts from each start
of frame, and every unit is timed from these line starts alone.

===============  ======================  ======================================
unit             line time               work
===============  ======================  ======================================
infill           n                       dense pan row n-2, from rows n-4 to n
statistics       4T+3                    tile row T, one word every 2 clocks
solver           4T+7 to 4T+10           coefficient row T, a tile every 8
                                         clocks
pan delay        n to n+10               row n-2 is held ten line periods
sharpening       y+12                    output row y, starting K clocks after
                                         the line start
===============  ======================  ======================================

Rows beyond the frame in the infill window come from the edge rule by
explicit selects, never from buffer contents. The solver starts tile row T a
fixed number of clocks after line time 4T+7 begins, as stats(T+1) arrive, and
replicates stats rows at the top and bottom of the frame.

Latency K
~~~~~~~~~

Output row 4T+2 is the first to need coefficient row T+1. The solver works
on that row from line time 4T+11, starting tile 0 a fixed O clocks after the
line start, and writes tile 511 about O + 4,088 + p2 clocks after that start,
which at the shortest line period is about 1,016 + O + p2 clocks into line
time 4T+14. The sharpener reads tile 511 for the row about 1,021 - p3 clocks
after the output row starts, that is K + 1,021 - p3 clocks into the same line
time. So K must cover O + p2 + p3 - 5 plus the tile memory's wait:

* O, from the line start to the solver's first tile, which must follow the
  statistics writes of the new row by p1 (about 12 clocks, from an input beat
  to its statistics word written) and a read: about 16 clocks,
* p2, from the start of a tile's slot to its coefficients written: at most
  32 clocks,
* p3, from a coefficient read to the output pin: about 10 clocks,
* one clock of wait in the tile memory's holding register.

That gives about 54, and we set K = 58, within the specification's limit of 64.

Memories
--------

======================  ==============================  =======================
memory                  macros                          use
======================  ==============================  =======================
raw line buffer         3 x RM_IHPSG13_1P_512x64        rows n-4 to n-1, 2,048
                                                        x 12 bits each
pan delay               4 x RM_IHPSG13_1P_1024x64       ten rows of dense pan
                                                        and K clocks more
tile memory             3 x RM_IHPSG13_1P_1024x64       three rows of
                                                        statistics and three of
                                                        coefficients
======================  ==============================  =======================

Raw line buffer
~~~~~~~~~~~~~~~

Word w of the three macros together holds the four pixels of columns 4w to
4w+3 of four rows (192 bits). Every two clocks each macro reads word w and
writes the incoming row's 48 bits, by bit mask, into the slot of the row that
it replaces, so a single port serves.

Pan delay
~~~~~~~~~

Pan is packed 16 pixels to three words, so the 4,096 words hold 21,845
pixels, against 10 x 2,048 + 2K = 20,596 needed. Writes take priority, reads
are fetched one group ahead, and the read address is re-based at each output
row from the recorded start of that row.

Tile memory
~~~~~~~~~~~

stats(T) lives at address tx of macro T mod 3 and coeff(T) at address 512 + tx
of macro (T+1) mod 3. With that offset the statistics writes of row T+2, the
solver's reads and writes and the sharpener's two reads never need more than
0.75 accesses a clock on one macro. Statistics writes and sharpener reads
never fall on the same macro and take priority; a solver access waits at most
one clock in a holding register. Where both rows read are the same row, the
word is read once and used twice. Every write lands after the last read of
the row it replaces.

Clocks, reset and test
----------------------

``clk_pix`` and ``clk_scan`` meet in one clock multiplexer at the root,
selected by ``scan_mode``, so each mode has one clock. Clock gates
(sg13g2_slgcp_1, test enable on ``scan_en``) are placed through a wrapper.

``rst_n`` clears two reset registers asynchronously, and they release on the
clock. A ``scan_mode`` bypass follows them, and its output drives the
asynchronous resets of the control registers, so reset asserts at once, even
with the clock stopped, and releases synchronously. Datapath registers have no
reset. All registers are scan flops in eight chains.

Reference model
---------------

The Python reference model in ``model/`` is bit-exact to this page and the
interface page. It takes the per-clock input stream and gives every output
beat with its clock and every ``stat_err`` pulse.
