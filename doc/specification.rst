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

The solver does this work for one tile every 8 clocks on SOLVER_LANES
multipliers of 17x17 bits in two stages. A tile needs 24 products (12 for the
new column, SP^2, three SC x SP, two for the Newton step, three slopes and
three offset products), so four lanes hold the throughput and any count from
4 to 6 gives the same results at the same clocks. The block is built with
five: the specification sizes the block at about 31,000 logic cells, and the
synthesis count (runs, record 1) comes nearest with five lanes.

Schedule and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The solver works in slots of 8 clocks. Each clock of a frame has a phase
from 0 to 7, and a slot is the 8 clocks that start with a phase-0 clock.
Clock k of a slot is the clock k clocks after its start, and k may pass 7
(clock 8 of a slot is clock 0 of the next). The solver reads one statistics
column (the words of its three rows at one tile column) in clock 0 of a slot,
column 0 of a row first and then one column each slot up to column 511.
Clocks are counted here from a row's line start (line time 4T+7) as clock 0
of its line time. A frame's first row reads column 0 in clock 12 of its line
time, and every later row at the first phase-0 clock from its clock 12 on,
so all reads of a frame lie on one grid. At an even line period that is
clock 12 for every row, and at an odd one (1,025, say) clock 12 and clock 16
in turn. The phases before a frame's first read count back from it.

A slot has *column work* if it reads a column, and *tile work* if the slot
before it read one, because it then solves the tile of that column. A row's
slots 0 to 511 have column work and its slots 1 to 512 have tile work. At
the shortest line period a row's slot 0 is the previous row's slot 512, so
that slot has both. The work of a slot takes its clocks 0 to 23. The 24
products are issued to the lanes by a fixed table, the same for every slot.
Op k runs on lane k mod SOLVER_LANES, and no lane has two ops in one phase
for any count from 4 to 6. The three rows are clamp(T-1), T and clamp(T+1),
in that order.

==========  ==============================  =====  =============  ======
op          product                         phase  issue clock    work
==========  ==============================  =====  =============  ======
0 to 2      B x P of the three rows         0      8              column
3           M x S0                          1      9              tile
4           SC x SP of R                    1      9              tile
5           SC x SP of G                    2      10             tile
6           SL x SP of R                    2      18             tile
7 to 9      P x P of the three rows         3      3              column
10          SL x SP of G                    3      19             tile
11          SP x SP                         4      4              tile
12          S0 x (ERR >> 10)                4      12             tile
13          SC x SP of B                    4      12             tile
14          SL x SP of B                    4      20             tile
15 to 17    R x P of the three rows         5      5              column
18 to 20    G x P of the three rows         6      6              column
21 to 23    CN x S1 of R, G and B           7      15             tile
==========  ==============================  =====  =============  ======

With the block's five lanes each lane carries these ops in phases 0 to 7
(a blank is a phase without an op on that lane):

=====  ====  ====  ====  ====  ====  ====  ====  ====
lane   0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
0      0           5     10          15    20
1      1           6           11    16          21
2      2                 7     12    17          22
3            3           8     13          18    23
4            4           9     14          19
=====  ====  ====  ====  ====  ====  ====  ====  ====

At four and six lanes the phases without an op are:

=====  ============  ============
lane   4 lanes       6 lanes
=====  ============  ============
0      2, 7          1, 3, 5, 7
1      1, 6          1, 2, 5, 7
2      1, 5          1, 2, 5, 7
3      0, 2          0, 2, 4, 6
4                    0, 2, 4, 6
5                    0, 1, 3, 6
=====  ============  ============

Each lane has two register stages (see "Multipliers"). For an op issued in
clock i of its slot, stage 1 takes the two partial products at the edge that
ends clock i, stage 2 takes their sum at the edge that ends clock i + 1, and
the product is read in clock i + 2 only.

The other registers of the solver sit behind eight phase gates, or behind a
gate of their own. A register of the phase-q gate takes its new value at the
start of a phase-q clock, that is at the edge that ends a clock of phase
q - 1 (mod 8). For example ``slope`` (SL of R, G and B) is loaded at the end
of clock 17 of the slot, behind the phase-2 gate, and read as a multiplier
operand in clocks 18 to 20 and into the coefficient word in clock 23. In a
row with both kinds of work the column sums serve the column work and the
window sums the tile work.

=============================================  ========  ==========  ======
registers                                      gate      end of      work
                                               clock
=============================================  ========  ==========  ======
column sums of P, R, G and B, with SP and SC   phase 4   3           both
column sums of P^2, with SPP                   phase 6   5           both
DN                                             phase 7   6           tile
e and M                                        phase 0   7           tile
column sum of R x P, with SCP of R             phase 0   7           both
S0                                             phase 1   8           tile
column sum of G x P, with SCP of G             phase 1   8           both
column sum of B x P, with SCP of B             phase 3   10          both
ERR >> 10, CN of R, first copies of SP and SC  phase 4   11          tile
CN of G                                        phase 5   12          tile
S1, CN of B                                    phase 7   14          tile
SL of R, G and B                               phase 2   17          tile
second copies of SP and SC                     phase 4   19          tile
offset quotient of R, G and B in turn          quotient  20, 21, 22  tile
OF of R                                        phase 6   21          tile
OF of G                                        phase 7   22          tile
coefficient word, its address and macro        write     23          tile
=============================================  ========  ==========  ======

The offset quotient is the numerator of OF (step 7 above) over 2^12 plus a
bias of 4,608 (512 x 9), which keeps it positive, and OF is its ninth less
512, saturated. The
three row registers, one for each of the three rows, have a gate each. The
tile memory gives the solver a read word for one clock, in clock 2 of the
slot or in clock 3 after a wait, and the row register takes it at the end of
that clock. The column products of the following clocks read the row
register, and those of clock 3 after a wait take the word from the port.

The gates are these instances of the clock gate wrapper:

===========================  ==========================================
gate                         instance
===========================  ==========================================
lane l, stage 1 and stage 2  ``u_solver.g_lane[l].u_lane.u_gate_stage1``,
                             ``u_gate_stage2``
phase q                      ``u_solver.g_phase[q].u_gate``
quotient                     ``u_solver.u_gate_quotient``
write                        ``u_solver.u_gate_write``
row register r               ``u_solver.g_row[r].u_gate`` (r = 0 for
                             clamp(T-1), 1 for T, 2 for clamp(T+1))
===========================  ==========================================

A row is *busy* from the clock of its line start (line time 4T+7) to clock
23 of the slot that solves its tile 511. The solver is *idle* in every clock
in which no row is busy: before a frame's first row, between rows where the
line period leaves a gap, after the last row, and from a reset to the next
row's line start, since a reset drops the frame in progress (interface page,
"Reset"). The edge that ends the clock in which the reset is asserted is
the first of that idle stretch, and a row cut by the reset has no required
edge left. Up to a line period of 1,033 the rows of a frame leave no gap, so
the solver is busy from its first row's line start to the end of its last
row, and from 1,034 on it is idle between rows.

The gates follow these rules in functional mode (``scan_en`` low).

* A gated clock is ``clk_pix`` with some of its pulses removed. It rises only
  with a rising edge of ``clk_pix`` and is low while ``clk_pix`` is low,
  because every path into a gated register is timed over a whole period from
  the rising edge (see "Timing budgets").
* Lane l, stage 1: for every op on lane l and every slot with that op's work,
  the gate passes the edge that ends the op's issue clock of that slot. It is
  shut at the end of every clock whose phase has no op on lane l.
* Lane l, stage 2: for every op on lane l and every slot with that op's work,
  the gate passes the edge that ends the clock after the op's issue clock. It
  is shut at the end of every clock that follows a clock whose phase has no
  op on lane l.
* Phase, quotient and write gates: for every row of the table and every slot
  with that row's work (either kind, for a row marked both), the row's
  gate passes the edge that ends the given clock of that slot. The phase-q
  gate is shut at the end of every clock whose phase is not q - 1, and the
  quotient gate at the end of every clock whose phase is not 4, 5 or 6. The
  write gate passes the edges above and no other.
* A row register's gate passes the edge that ends each clock in which the
  tile memory gives the solver a word from that row's macro, and no other.
* While the solver is idle every gate is shut.

The required edges are those whose loads a tile reads. The shut edges are a
power rule: a load there would be read by nothing. Every other edge is free,
and a bench must accept it open or shut. A free edge ends a busy clock in a
phase in which the lane or gate could load, but the slot that the load would
serve lacks the work. Free edges lie between a row's line start and its
first column read, in a row's slots 0 to 2 and in its slots 512 to 514,
except where a neighbouring row's work makes them required. The block passes
most free edges, because its enables follow the phase alone while a row is
busy. The write gate and the row registers have no free edge.

Every release from 1.0 to 2.4 has this schedule and these gates.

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

From release 1.1 the register COLOUR_OFF (address 0x05) can turn the colour
off for whole frames: while a frame's active COLOUR_OFF is 1, its output
pixels are {0, 0, 0, D(y, x)}. The sequencer loads the active copy at each
accepted start of frame, and a copy of it is registered beside the output
data register, whose 72 colour bits it clears. The copy sits about 2.7 mm
from the sequencer, so it takes its own clock to get there. That clock costs
nothing, because the active set changes at a start of frame, at the earliest
two clocks after the previous frame's last output beat, and the new frame's
first row leaves 12 line periods later. So every output row takes its own
frame's setting. Release 1.1 makes the change as an ECO on the release 1.0
layout (see "Release 1.1 ECO").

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
solver           4T+7 to 4T+11           coefficient row T, a tile every 8
                                         clocks
pan delay        n to n+10               row n-2 is held ten line periods
sharpening       y+12                    output row y, starting K clocks after
                                         the line start
===============  ======================  ======================================

Rows beyond the frame in the infill window come from the edge rule by
explicit selects, never from buffer contents. Selects are needed only where a
colour site can see such a row: at line time 3 (row -1 takes row 0) and line
time H (row H takes row H-1), and at tiles 0 and 511. At line times 2 and H+1
the rows produced are all pan, so stale buffer words may enter the window
registers there but never reach an output. The solver starts tile row T in
clock 12 or 16 of line time 4T+7 (see "Schedule and clock gates"), as
stats(T+1) arrive, and replicates stats rows at the top and bottom of the
frame.

Infill sites
~~~~~~~~~~~~

The infill fills colour sites with two site units. The main site fills the
colour sites of dense pan row n-2 in line times n = 4T+3 and 4T+4 (rows 4T+1
and 4T+2) for n from 3 to H. The lower site fills the lower sites of tile row
T again with the four-row estimate D' for the statistics, in line times
n = 4T+3 from 3 to H-1. In the other line times row n-2 is all pan and
neither site runs.

We count the clocks of a line time from the clock of its line start as clock
0. The infill gives beat j of row n-2 (j = 0 to 1,023) in clock 9 + j, and
each beat of a colour row holds exactly one colour site: beat 2w the site in
column 4w+1 and beat 2w+1 the site in column 4w+2. A site unit is a
pipeline of three register stages, each behind its own gate, and in a line
time in which it runs it takes the site of beat j as follows:

=====  =================================================  ==========  =======
stage  registers                                          end of      read in
                                                          clock       clock
=====  =================================================  ==========  =======
1      gradients and estimate numerators of the four      5 + j       6 + j
       directions
2      the chosen numerator                               6 + j       7 + j
3      the result, D or D' of the site                    7 + j       8 + j
=====  =================================================  ==========  =======

The main site's result is read by the dense pan beat register and, in line
times 4T+3 for odd j, also directly by the statistics as the pan of G1. The
lower site's result is read by the statistics, for odd j (B) directly and
for even j (G2) through a register that takes it at the end of clock 8 + j.

The gates are ``u_gradient_gate``, ``u_choice_gate`` and ``u_result_gate``
of ``u_infill.u_main_site`` and ``u_infill.u_lower_site``. In a line time in
which a site runs, each of its three gates passes the 1,024 consecutive
edges that end the clocks of its row of the table, from j = 0 to 1,023, so
the result gate passes the ends of clocks 7 to 1,030. At a line period of
1,024 the last of them fall in the first clocks of the next line time. In
functional mode every other edge is shut, as a power rule, and the
registers hold. No edge is free. A reset shuts the gates from the edge that
ends the clock in which it is asserted, and they stay shut until clock 5 of
the next line time in which the site runs. The rule on gated clocks under
"Schedule and clock gates" (they rise only with ``clk_pix``) holds here
too, and release 2.2's line buffer measures leave these clocks as they
are.

Latency K
~~~~~~~~~

Output row 4T+2 is the first to need coefficient row T+1. The solver works
on that row from line time 4T+11, starting tile 0 O clocks after the
line start (12, or 16 on every other row at an odd line period, see
"Schedule and clock gates"), and writes tile 511 about O + 4,088 + p2 clocks after that start,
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
The ledger under "Release 2.1: the 125 MHz grade" counts it clock by clock:
the smallest K that passes is 52 at a line period of 1,024 and 53 at 1,025.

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

A row comes in only in line times 0 to H-1 (row n in line time n). The
incoming word register behind ``u_infill.u_live_word_gate`` holds word w of
that row (beats 2w and 2w+1) as the window's newest row. It must hold the
word in clocks 2w+3 and 2w+4 of the line time (clocks counted as under
"Infill sites"), because the window register takes it at the end of clock
2w+4 and stage 1 of the sites of word w-1 reads its first pixel, so it loads
at the edge that ends clock 2w+2. At a line period of 1,024 the edge of word
511 ends clock 0 of the next line time, after the last row too. These edges
are required in the line times n = 3 to H-1 with n mod 4 = 0 or 3, and free
in the other line times 0 to H-1, where the newest row reaches no output. In
functional mode every other edge is shut, as a power rule. A reset shuts the
gate from the edge that ends the clock in which it is asserted, and a line
cut by the reset has no edge left. The rule on gated clocks under "Schedule
and clock gates" holds for it too, and the rule holds for every release from
1.0 to 2.4.

Pan delay
~~~~~~~~~

Pan is packed 16 pixels to three words, and words are taken in blocks of 12
so that they rotate over the four macros. A row starts on a block, so the 341
blocks (4,092 words) hold 21,824 pixels, against 10 x 2,048 + 2K = 20,596
needed. Writes take priority, reads are fetched one group ahead, and the
read address is re-based at each output row from the recorded start of that
row.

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
reset. Every register but the first reset register is a scan flop in one of
eight chains; that one stays out so that no chain runs through the reset
synchronizer.

Floorplan
---------

The ten memories take two fifths of the core, so the floorplan is built
around them. Both sizes are strips 784.48 um wide. All their signal pins
(data, mask, address, controls, clock and the unused BIST pins, on Metal2)
lie on the bottom edge, and their supply pins are vertical Metal4 stripes over
the full height.

=====================  ==========  ===========  ============  =====  ===========
macro                  width (um)  height (um)  area (mm2)    count  total (mm2)
=====================  ==========  ===========  ============  =====  ===========
RM_IHPSG13_1P_512x64   784.48      191.34       0.1501        3      0.4503
RM_IHPSG13_1P_1024x64  784.48      336.46       0.2639        7      1.8476
all                                                           10     2.2979
=====================  ==========  ===========  ============  =====  ===========

Since the pins are on one long edge, each macro must turn that edge to a
band of logic. We place the macros in four rows, A to D from north to south,
and three columns, W, M and E. Rows A and B face each other across logic
band N, and rows C and D across band S. Rows B and C stand back to back, 40
um apart, where no pin faces and no logic is placed.

===============  ===========  ================  ========  ========  ========
row              orientation  pins face         W         M         E
===============  ===========  ================  ========  ========  ========
A (north edge)   R0 (N)       south, band N     pan0      pan1      free
B                MX (FS)      north, band N     pan2      pan3      free
C                R0 (N)       south, band S     line0     tile0     tile1
D (south edge)   MX (FS)      north, band S     line1     line2     tile2
===============  ===========  ================  ========  ========  ========

The line macros are the three 512x64, the others 1024x64. Band S holds the
decoder and the infill in the west, between the line macros, and the
statistics, the tile memory's control and the solver further east. Band N
holds the pan delay's control and, at its east end, the sharpener and the
output registers. Pan words go north through the channel between columns W
and M, and coefficient reads through the channel between M and E. The free
slots of rows A and B in column E give the sharpener and the 96-bit output
bus room next to the east pins.

==============================  =====  ===================  ====
ports                           edge   position             pins
==============================  =====  ===================  ====
``s_axis_*``                    west   band S               27
``m_axis_*``, ``stat_err``      east   band N               102
clocks, ``rst_n``, ``scan_*``   south  between D_M and D_E  21
==============================  =====  ===================  ====

At two tracks apart the 102 east pins take 86 um of Metal3 edge, well within
band N.

Outline
~~~~~~~

The core is a 1.6:1 rectangle at 53% starting utilization, counting standard
cells and macros over the core area. The macros take 2.298 mm2. With scan
flops, ties and the clock tree we expect 0.58 to 0.66 mm2 of cells, so the
core is (2.298 + cells) / 0.53:

==========  ==========  ===============  ================
cells       core        core width (um)  core height (um)
==========  ==========  ===============  ================
0.58 mm2    5.430 mm2   2,948            1,842
0.66 mm2    5.581 mm2   2,988            1,868
==========  ==========  ===============  ================

The die adds a margin of about 10 um on each side. The outline is fixed from
the measured cell area at RTL freeze and then joins the specification's
limits.

Across, the three macros of a row take 2,353.4 um, and two channels of 80 um
with a 40 um halo on each side add 320 um, so the core must be at least
2,673.4 um wide. The core has 274 to 315 um more. Columns W and E sit on the
core's west and east edges and column M halfway, so each channel is 297 to
317 um between macros, or 217 to 237 um clear of the halos.

Down, the four rows take 336.46 um each (rows C and D have a 1024x64 macro in
column E) and the gap between B and C 40 um, 1,385.8 um in all. The rest,
456 to 482 um, goes half to each band, which is 228 to 241 um between macro
edges, or 148 to 161 um of rows (39 to 42 rows of 3.78 um) between the halos.

A band needs at least 40 um of rows between its halos, because each macro
that faces it brings up to about 200 pin registers (64 read data captures,
64 data and 64 mask drivers, the address and the controls). At 63.5 um2 a
scan flop, the macros on both sides fill 32 um of band at full density. So a
band must be at least 120 um between macro edges, and it gets about 100 um
more than that. The macro rows and channels fit the core at 53%.

The load on the two bands is uneven. By the unit estimates band S carries
about 17,000 of the 27,000 logic cells, that is 0.37 to 0.42 mm2. Its rows
cover 0.66 to 0.71 mm2, counting the 145 um that the shorter line macros
leave above D_W and D_M, so band S starts near 60% local density. The solver
can spread into the channel between M and E, next to its tile macros. Band N
carries about a third of the cells and has the free slots in column E as
well.

Power grid
----------

The block has one supply, VDD and VSS at 1.2 V, and the memories'
VDDARRAY! joins VDD inside the block.

==========  ============================  ==========  ==========  ==========
layer       use                           direction   width (um)  pitch (um)
==========  ============================  ==========  ==========  ==========
Metal1      cell rails, every row         horizontal  0.44        3.78
Metal5      straps over each memory       horizontal  2.0         20
TopMetal1   straps over the core, and     vertical    4.0         100
            the block's supply pins
TopMetal2   none, left to the chip
==========  ============================  ==========  ==========  ==========

In the logic, each Metal1 rail is tied by a via stack to every TopMetal1
strap that crosses it. The memories' supply pins are Metal4 stripes 2.81 um
wide at an 11.24 um pitch, VDD!, VSS! and VDDARRAY! in turn (VDDARRAY! from
45.47 um above the pin edge up). The Metal5 straps cross them at right angles,
so each strap meets every stripe of its net, and the TopMetal1 straps cross
the Metal5 straps, seven or eight of each net over a macro. Metal5 is also
the only layer on which signals can cross a memory, whose obstructions cover
Metal1 to Metal4, and the straps take about a quarter of its tracks there.

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 rails
run west to east over the block and feed it where they cross the straps, which
we take as at least every 200 um along each strap.

The requirements allow a static IR drop of 3% on each rail, and the chip's
drop and the block's add. The block's share is 1% on each rail, 12 mV at
1.2 V typical, from the TopMetal2 crossings to its cells. The other 2%
(24 mV) are the chip's, from its pads to the crossings.

A rail or strap fed at both ends and loaded evenly drops I R / 8 at its
middle. A Metal1 rail carries the current of one row 100 um long (378 um2),
a TopMetal1 strap that of 100 um by 200 um (0.02 mm2):

===========================  ======  ======  =========  ==========  ============
segment                      length  width   ohm / sq   resistance  drop at
                             (um)    (um)                           1 A/mm2
===========================  ======  ======  =========  ==========  ============
Metal1 rail, strap to strap  100     0.44    0.135      30.7 ohm    1.5 mV
TopMetal1, feed to feed      200     4.0     0.021      1.05 ohm    2.6 mV
===========================  ======  ======  =========  ==========  ============

The wires would use the block's whole 12 mV only at about 3 A/mm2. The
densest load is a line macro, which is read and written on alternate clocks.
At the kit's typical figures (69 pJ a read, 80 pJ a write) it draws 7.6 mW,
or 0.04 A/mm2 over its area, and all ten memories draw about 55 mW (our
estimate from the accesses a clock that each memory makes). So the drop is
set by the via stacks and by the currents that the sign-off analysis finds
with the workload's activity, and the strap sizes have a wide margin.

Timing budgets
--------------

``clk_pix`` is 9.8 ns with 0.30 ns setup and 0.05 ns hold uncertainty, and
every cell and wire delay is derated by 5% (1.05 late, 0.95 early). Setup is
at the slow corner (1.08 V, 125 C) and hold at slow and fast (1.32 V, -40 C
for the cells and -55 C for the memories, the nearest view of the kit).
Register figures are for the scan flop sg13g2_sdfrbpq_1 at 0.1 ns clock slew:
clock to Q 0.35 ns at slow and 0.16 ns at fast, setup 0.33 ns at slow.

=============================================  =========
register to register, slow                     ns
=============================================  =========
period                                         9.80
setup uncertainty                              -0.30
register setup                                 -0.33
clock to Q, derated                            -0.37
left for logic and wire, derated               8.80
logic and wire at library delay                8.38
=============================================  =========

So a path between registers has about 8.4 ns of logic and wire at slow.

Memory read
~~~~~~~~~~~

The memory figures below are read from the kit's Liberty views at 0.107 ns
clock slew, 0.062 ns input slew and 10 fF on ``A_DOUT`` (one flop and a
short wire). Both sizes have the same input constraints.

=========================================  =======  ======
read path (ns)                             1024x64  512x64
=========================================  =======  ======
``A_CLK`` to ``A_DOUT``, slow              7.35     6.48
the same, derated                          7.72     6.81
setup uncertainty                          0.30     0.30
capture register setup                     0.33     0.33
left for wire and logic                    1.45     2.36
``A_CLK`` to ``A_DOUT``, fast              2.71     2.39
=========================================  =======  ======

A 1024x64 read leaves 1.45 ns. The 64 ``A_DOUT`` pins are spread over 763 um
of the edge, so a wire to a common point and one level of selection would use
most of it. Every read data bit is therefore captured in a register placed at
its pin, with no logic ahead of it, and the selection and unpacking of the
word take the next period. The 512x64 macros follow the same rule. The
memory clock's lead (below) adds 0.8 ns to the read path, which we keep as
margin and do not budget.

=====================  =========  =========  =========  =========
input pin (ns)         setup      hold       setup      hold
                       slow       slow       fast       fast
=====================  =========  =========  =========  =========
``A_ADDR``             -0.64      0.89       -0.22      0.38
``A_DIN``, ``A_BM``    -0.81      1.03       -0.24      0.38
``A_MEN``              0.41       0.42       0.17       0.22
``A_WEN``              0.40       0.42       0.17       0.21
``A_REN``              0.08       0.45       0.05       0.22
=====================  =========  =========  =========  =========

The hold times are long against a flop's clock to Q. With the memory clocked
together with its driving registers, ``A_DIN`` and ``A_BM`` would miss hold by
0.76 ns at slow and 0.28 ns at fast, on some 960 data, mask and address pins,
and the repair would take over a thousand delay cells in the bands. Instead,
each memory's clock is taken from the tree ahead of the leaves of its
registers, so that it arrives at least 0.8 ns (slow) and 0.35 ns (fast)
before the clock of the registers that drive it.

==============================================  ======  ======
memory clock lead (ns)                          slow    fast
==============================================  ======  ======
hold of ``A_DIN`` and ``A_BM``                  1.03    0.38
hold uncertainty                                0.05    0.05
clock to Q, early derated                       -0.32   -0.15
lead needed                                     0.76    0.28
lead required                                   0.80    0.35
hold slack on ``A_DIN``, ``A_BM``, before wire  0.04    0.07
hold slack on ``A_ADDR``, before wire           0.18    0.07
==============================================  ======  ======

The lead is a minimum, and the hold repair adds a delay cell only where the
tree comes out short of it. It must also stay under about 2 ns, where the
fast read would race its capture register. The input side pays the lead. A
path into ``A_MEN`` still has 9.8 - 0.30 - 0.80 - 0.37 - 0.41 = 7.92 ns for
logic and wire, so the address selection and the write priority can sit
ahead of the memory pins.

Multipliers
~~~~~~~~~~~

A solver lane multiplies 17-bit signed operands (16-bit values of either
sign) in two stages. The first stage forms the products of a with the low
nine and with the high eight bits of b, and the second adds them. We
budget a 16x16 multiply at 6.8 ns at slow. In one stage that would leave
1.6 ns of the 8.4 ns for the operand selection ahead of the lane. In two
stages each half has the whole period.

============================================  ======  ==================
solver lane (ns, slow)                        period  shortest period
                                                      met in synthesis
============================================  ======  ==================
16x16 in one stage (for comparison)           9.8     4.0
stage 1, products of a with b[8:0], b[16:9]   9.8     2.9
stage 2, shifted 34-bit sum                   9.8     under 2.9
============================================  ======  ==================

The synthesis figures come from trial runs of the lane alone, built for
speed, and are estimates before layout. They show that the 6.8 ns budget is
conservative, and that each stage keeps over 5 ns for operand selection and
wiring, so synthesis can build the lanes for area. The sharpener's six
12x16 products a clock use the same two stages.

Ports
~~~~~

Port budgets are counted from the mean clock arrival at the block's
registers. Every input is sampled in a register at its pin and every output
leaves from a register at its pin, with no logic between.

====================================  ================  ====================
port budget (ns, slow)                ``s_axis_*`` in   ``m_axis_*``,
                                                        ``stat_err`` out
====================================  ================  ====================
period                                9.80              9.80
outside the block                     -3.90             -4.90
setup uncertainty                     -0.30             -0.30
register setup                        -0.33
clock to Q into 30 fF, derated                          -0.49
left for the wire to the pin          5.27              4.11
====================================  ================  ====================

``rst_n`` and the ``scan_*`` inputs have 4.9 ns outside, which leaves 4.6 ns
less the recovery or setup of their first register. In shift mode the period
is 40 ns, so ``scan_in`` and ``scan_out`` have over 30 ns.

The minimum external delay is 0, so the hold at an input register holds only
while its clock arrives no more than about 0.05 ns after the mean arrival,
plus the wire from its pin (the flop's hold at fast is about -0.10 ns,
against the 0.05 ns uncertainty). The clock tree must keep the port registers
close to its mean.

Scan
----

Every register is a scan flop, so the scan is full. The flops form eight
chains, ``scan_in[i]`` to ``scan_out[i]``, whose lengths are within one flop
of each other, stitched in placement order after the first global placement,
so that each chain covers one region of the block and its links are short.
An ECO that adds flops puts them on the chains of the layout it changes
(section "Release 1.1 ECO"), and a metal-only fix may leave one chain
longer (chain 0 of release 2.4, with the fix's four flops; section "Release
2.4: the metal fix"). *DMSC integration notes*, section "Scan", gives every
release's lengths. In shift all flops take the
same clock root on the same edge, so the chains need no lockup latch.

In shift (``scan_mode`` and ``scan_en`` high) the clock multiplexer passes
``clk_scan`` at 25 MHz (40 ns). The clock gates' test enable is ``scan_en``,
so every gated clock runs while shifting. The memories are disabled
(``A_MEN`` low) while ``scan_en`` is high, so shifting writes nothing into
them. A load of the chains takes one period per flop of the longest chain, 40 us
for each thousand flops.

``scan_en`` reaches every flop, clock gate and memory disable, so it gets a
buffer tree of its own. The shift mode times it as an input, with its 4.9 ns
budget against ``clk_scan``, so shift, capture and the tree are all timed
there, and the functional mode holds it low. The layout flow leaves it free
at the pixel clock, so that the tree is also repaired for hold. The tree must
reach its farthest pin within the 34.8 ns that a ``clk_scan`` period leaves
after the 4.9 ns input budget and the uncertainty, which a tree of a few
levels meets with a wide margin. Shift paths run from a flop's Q to
the next flop's scan input. At 40 ns their setup is free, and their hold at
fast rests on the link's wire and the skew between neighbours, which
stitching by location keeps small.

In ``scan_mode`` the reset registers are bypassed and ``rst_n`` drives the
asynchronous resets directly, so ``rst_n`` must be high while shifting and
capturing. It must be low across every change of ``scan_mode``, because the
bypass switches then.

Release 1.1 ECO
---------------

Release 1.1 adds COLOUR_OFF as a functional ECO on the routed layout of
release 1.0. The RTL, model, testbench, constraints and flow of release 1.0
stay as they are, so that the build still makes release 1.0's layout. The
change is kept as patches (``eco/``) that the build applies to a copy of the
sources, and a layout stage (``flow/eco.tcl``) that edits the routed
database and routes what it changed.

The patch changes two modules. In the sequencer, address 0x05 joins the
write decoder with its own staged value, shadow and active copy. Because a
write's legality is shared by every write of a packet, it feeds the commit of
all 58 shadow bits, the packet's error flag and the reject pulse, so those 60
registers take new next-state logic. At the top, ``colour_off_out`` copies
the active bit beside the output data register, and the 72 colour bits of
that register get a gate in front of their D pins.

The stage works as follows.

1. The netlist synthesized from the patched RTL is compared with the
   routed netlist of release 1.0, gate by gate from the registers and
   ports, with buffers and inverter pairs seen through. The next-state logic
   of the 60 changed registers and of the four new sequencer flops is built
   from the patched netlist, and every gate of it that the layout already
   holds is taken from the layout. The logic of the other registers is left
   alone, even where synthesis drew it differently, because the patch does
   not change it. The sign-off's equivalence check proves both against the
   reference netlist below ("Reference netlist of the sign-off"). Against a
   flat synthesis of the patched RTL it had left the partial products of
   the solver's lane 0 undecided. The cone-by-cone proof of those registers
   against that synthesis (``make eco-prove``) stays as a project check.
2. The new gates start at the centre of what they connect to. A connection
   to a released signal takes the nearest net of its buffer tree that has
   room under the fanout limit of 8. Where every net is full, the nearest
   load moves behind a new buffer.
3. New flops are scan flops. Each takes its clock from the nearest leaf of
   the tree that has room, and its reset and scan enable likewise. Each joins
   the nearest of the chains that are shortest at that moment, before the
   flop it finds there, so that the chains end within one flop of each other
   (630 and 629).
4. The flag crosses the die from the sequencer to the output register, about
   2.7 mm. It runs up the channel west of the tile memories and east along
   the band under the top pan-delay row, with a repeater (``buf_4``) every
   600 um. Its copy drives two ``buf_4`` and they drive nine ``buf_2``, each
   beside eight of the 72 gates (``nor2b``, the colour bit and not the flag).
5. Released logic that no register reads any more is removed and listed.
6. Every released cell stays in place: it is locked while the new cells are
   legalized. The new decoder gates are sized with all released cells and
   nets held.
7. The nets whose pins changed lose their wires, and the router routes them
   again by an incremental global route and a detailed route. Hold is then
   repaired on the extracted wires, with every released cell locked and
   every released net that the ECO did not change held, so that only the
   ECO's own paths get delay. The layout is then filled and streamed.

The sign-off configuration of release 1.1 reads the same limits as release
1.0. Its frozen table starts at release 1.0's routed layout and keeps ports,
pins, pin order, outline, placement and the clock tree. The removed cells and
the new flops, the tree's new sinks, are the listed exceptions. Its bounds on
added, removed, moved and resized cells and on rerouted nets come from the
counted plan in the table below.

=========================================  =====  ===========================================
item                                       count  from
=========================================  =====  ===========================================
new flops                                  5      the RTL patch
new decoder gates                          272    the patch against the layout, 250 after
                                                  sizing removed synthesis' buffers
removed released cells                     181    the patch against the layout
colour gates                               72     one per colour bit
flag repeaters and tree                    15     four repeaters, two and nine buffers
buffers where a signal was full            4      the stage, on placement
buffers from sizing                        14     the stage's repair of the new logic
hold buffers                               1      the ECO's hold stage
nets with changed pins                     405    the stage, before global routing
nets whose wires differ                    about  the sign-off's count on a trial run: new,
                                           1,050  removed and rerouted nets
=========================================  =====  ===========================================

The bounds are 400 added cells (361 counted), 190 removed (181), no moved or
resized cell, and 1,100 nets whose wires differ.

Reference netlist of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's equivalence check compares the ECO's routed netlist with a
reference netlist. A flat synthesis of the patched RTL draws the unchanged
logic anew, lane 0's 17 x 8 multiplier among it, and the check could not
decide 6 of lane 0's registers against it. The reference is therefore
release 1.0's synthesized netlist, in which only the input cones of the
registers that the patch adds or whose next state it changes come from the
synthesis of the patched RTL. From the patch, they are:

====================================================  =====  =========================================
register                                              bits   why
====================================================  =====  =========================================
``u_seq.shadow_frame_lines``, ``_line_period``,       58     commit gated by the shared write legality
``_black_level``, ``_var_epsilon``
``u_seq.packet_bad``                                  1      legality of a write to 0x05
``u_seq.beat_errors[2]`` (the reject pulse)           1      legality of a write to 0x05
``u_seq.staged_written[5]``,                          2      new, the staged write of 0x05 (bits 15:1
``u_seq.staged_value[5][0]``                                 of the staged value are never read)
``u_seq.shadow_colour_off``, ``u_seq.colour_off``     2      new, shadow and active COLOUR_OFF
``colour_off_out``                                    1      new, the flag beside the output register
``m_axis_tdata[12..47]``, ``[60..95]``                72     the colour bits, gated by the flag
====================================================  =====  =========================================

That is 137 registers, 132 changed and 5 new. Every other cone must be
release 1.0's gate for gate, which a cone comparison checks. It reports 60
changed cones and the 12 pins of four new flops in the sequencer, and 72
changed cones and the 3 pins of one new flop at the top. The whole
reference is then proved equal to the patched RTL, with release 1.0's
synthesis stages as guidance. The proof holds ``scan_en`` at 0, leaves
``scan_out`` out, takes an unknown value of the RTL as free, pairs no
registers by name and does not look for glitches on clocks or resets. The
comparison cannot see a changed register left out of the list, because that
register then keeps release 1.0's logic, and the proof refutes it. The sign-off reads the
reference only from a copy that is written once both have passed, so a
failed or undecided proof leaves release 1.1 on the flat synthesis. The
reference has its own place in the build, and the flat synthesis, from which
release 2.0 is laid out, stays as it is.

Release 2.0: compact outline
----------------------------

Release 2.0 is release 1.1's function, the same netlist synthesized from the
patched sources, laid out anew on a die of at most 4,750,000 um2, 15% below
release 1.0's 5,592,242 um2. The ratio stays 1.6:1, and every interface
keeps its edge, its port names, its clocks and its modes. For 2.0 this die
bound replaces the 53% starting utilization. The flow of release 1.0 stays
as it is; 2.0 has its own macro slots, pins, memory clock lead and feed
points (``flow/compact.mk``). The figures below are derived from the macro
sizes, the kit's tracks and release 1.1's synthesized netlist. They are the
plan; the layout's own figures are in the run records.

Why 1.0's arrangement does not shrink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 band S carries the decoder, the infill, the statistics, the
tile memory's control and the solver, 0.406 mm2 of cells by release 1.0's
netlist, and faces six macros (three line and three tile macros). On a core
8% lower and 8% narrower its rows shrink while its load stays. Worked by the
method of the load table below, from the slot geometry, region S of that
arrangement would be loaded to about 69% of its placeable rows (81% of its
band), against 41% (51%) in release 1.0; the plan counts about 88% of the
band's rows alone. A unit moved to the other band, or a memory group split,
adds crossings that 1.0 does not have. So the floorplan is designed again
from the data flow.

Arrangement
~~~~~~~~~~~

The largest flows of the block are the tile memory's solver port (coefficient
reads and writes, 283 wires) and its sharpener port (143 wires). Both stay
inside one region if the tile memories, the solver and the sharpener share a
band. The line macros serve only the infill, and three pan macros serve only
the pan delay's control. So:

===============  ===========  ================  ========  ========  ========
row              orientation  pins face         W         M         E
===============  ===========  ================  ========  ========  ========
A (north edge)   R0 (N)       south, band N     tile0     tile1     tile2
B                MX (FS)      north, band N     pan0      free      free
C                R0 (N)       south, band S     pan1      pan2      pan3
D (south edge)   MX (FS)      north, band S     line0     line1     line2
===============  ===========  ================  ========  ========  ========

Region N holds the tile memory's control, the solver, the sharpener, the
output registers and pan0's read register; region S holds the decoder, the
infill, the statistics and the pan delay's control. Rows B and C stand back
to back in column W, 40 um apart, as in release 1.0. The free slots B M and
B E open band N down to row C, so the solver and the sharpener have 563 um
of height there, beside the east pins. A fourth pan macro can only go to row
B, because rows C and D have no slot left; it faces band N, and its port is
the one memory port that crosses regions.

Minimum core and outline
~~~~~~~~~~~~~~~~~~~~~~~~

Across, the three macros of a row take 2,353.44 um, and two channels of at
least 80 um between 40 um halos add 320 um: at least 2,673.44 um. Down, rows
A to C are 336.46 um and row D 191.34 um, 1,200.72 um in all, the gap between
B and C adds 40 um, and two bands of at least 120 um between macro edges (two
halos and 40 um of rows, for the pin registers of the macros that face them)
add 240 um: at least 1,480.72 um. At 1.6:1 the width governs, so the least
core is 2,673.44 x 1,670.90 um, 4.467 mm2, and the least die with the flow's
margins (10.08 um and 11.34 um a side) is 4.562 mm2.

We take the plan's example, which keeps 54 um of width over the least for
the channels and 224 um of height over the least for the bands:

================  ========================  ==========  ================
item              size (um)                 area (um2)  note
================  ========================  ==========  ================
core              2,727.84 x 1,704.78       4,650,367   5,683 sites x 451 rows
die               2,748.00 x 1,727.46       4,747,060   bound 4,750,000
macros                                      2,297,930
cells (1.1)                                 608,423     as scan flops
start                                       62.5%       cells and macros
================  ========================  ==========  ================

Columns W and E sit on the core's west and east edges and column M halfway,
which leaves two channels of 187.04 um between macros (107.04 um clear of
the halos). Row D sits on the south edge and row A under the north edge. Band
S gets 273.6 um between the line and pan macros (50 rows between the halos),
because it runs the full width and carries four units. Rows B and C stand
41.54 um apart once snapped to the rows. Band N gets the rest: 185.18 um
between pan0 and tile0 in column W (27 rows between the halos), and 563.18 um
between row C and row A in columns M and E. Above row A, 3.74 um of core stay
empty, less than a row.

Planned load of each region
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions split at the middle of the gap between rows B and C. A region's
placeable area is its cell rows between the halos; its channel part lies
beside macros, with a macro on either side, and the rest is band. The cell
area of each unit is measured on release 1.1's synthesized netlist, with
flops counted as the scan flops that replace them, by instance name, and a
cell that synthesis named anew joins the unit of its loads
(``scripts/unit_areas.py``). The output registers of the top level are a unit
of their own. ``scripts/region_load.py`` works the regions from a floorplan;
the figures below are its output on 2.0's floorplan (run 16) and on release
1.0's. The statistics read the infill's tile sums and write the tile
memories, so they sit where those two flows meet, at the mouth of the channel
between M and E, in either region. Their cells count in region S here.

====================================  =========  ==========
unit (release 1.1 netlist)            region     cells um2
====================================  =========  ==========
solver                                N          221,872
sharpener                             N          135,525
tile memory control                   N          27,425
output registers and colour gates     N          7,332
pan0's read register                  N          4,090
infill                                S          115,454
pan delay control, pan1 to pan3       S          56,929
decoder                               S          32,623
statistics                            S or N     7,027
clock multiplexer, reset              S          147
====================================  =========  ==========

==================================  ==========  ==========  ==========  ==========
region (um2)                        placeable   band        cells       load,
                                                                        band alone
==================================  ==========  ==========  ==========  ==========
release 2.0 region S                650,901     538,118     212,180     33% (39%)
release 2.0 region N                1,083,206   1,011,508   396,243     37% (39%)
release 1.0 region S                996,276     803,271     406,435     41% (51%)
==================================  ==========  ==========  ==========  ==========

Release 1.0's band S counts the pockets over the short line macros as band.
On its synthesized netlist its band is loaded to 51%; on its routed layout,
whose netlist adds the clock tree, the repair buffers and the ties, the same
method gives 56.5%, the plan's figure of about 57%. Both 2.0 regions plan below 1.0's band S by every
measure, so the spread that the placer needed in release 1.0 is there in 2.0
too, and neither region leans on its channels.

Crossing flows
~~~~~~~~~~~~~~

Every flow between the regions, counted from the module ports of the top
level (release 1.1's patched RTL), with the channel that its shortest way
takes. The decoder sits at the west pins and pan0 in column W, so their
flows take the channel between W and M.

=============================================  =====  =======  =========================
flow                                           nets   channel  from, to
=============================================  =====  =======  =========================
pan0's port (request, write, address, write    140    W-M      pan delay control to pan0
data, read data)
frame and line number, line start,             46     W-M      decoder to solver,
``var_epsilon``, ``colour_off``                                sharpener, output registers
``stat_err`` sources                           3      W-M      decoder to output registers
statistics writes (write, macro, address,      76     W-M      statistics to tile memory
data; 16 data bits are constant)
pan delay output (valid, data)                 25     M-E      pan delay to sharpener
internal reset, scan enable                    2      both     buffer trees
scan chain links                               about  both     chains stitched by place
                                               10
clock: register tree branches, four memory     about  M-E      root at the south pins
lead chains (tile0 to tile2, pan0)             10
all                                            about
                                               312
=============================================  =====  =======  =========================

Column W has no way between the regions (row C and row B stand back to back),
and columns W and E reach the core's edges, so every crossing runs up one of
the two channels, beside row C, on the vertical layers. Metal2 and Metal4
have 389 tracks each across a 187.04 um channel at 0.48 um. After the
router's adjustments (Metal2 keeps 35%, Metal4 85%) a channel has 136 + 330 =
466 tracks, less about a tenth for the via stacks of the TopMetal1 straps.
The channel between W and M carries about 270 crossings, 58% of its tracks,
and the channel between M and E about 40, 9%. Where the statistics sit at
the channel's mouth rather than in band S, their 118 input nets from the
infill cross in place of the 76 writes, and the channel between W and M
comes to about 67%. The rest is left to the channels' own cells. The mouths,
where a channel meets a band and the crossing nets turn onto Metal3, are
the places to read in the global route's congestion map: in release 1.0 the
mouth of the channel between M and E ran at full capacity until the placer
was made routability-driven (run 9), which 2.0's flow keeps. In release 1.0
about 220 nets crossed between the bands through two channels of 305 um.

Inside band N, column W is 185.18 um high and faces both tile0 and pan0. Its
traffic to the east (tile0's read data and write port, and pan0's port from
the channel) is about 350 to 450 nets. Metal3 gives 220 tracks there after
adjustment, and Metal5 over tile0 and pan0, which runs west to east, about
510 each, so the band's east-west runs have about 1,240 tracks.

Inside band S, the line macros span the whole width, and pan1 to pan3 share
a 74-bit write and address bus and give 3 x 64 read data nets. These run
west to east along the band, which has 325 Metal3 tracks after adjustment and
about 550 on Metal5 over the line and pan macros.

No flow has to cross a macro. Metal5 runs west to east and is the only
signal layer over a memory; over a 1024x64 macro it has 801 tracks at 0.42
um, of which the memory's supply straps take about a quarter and the router's
adjustment 15% of the rest, about 510.

Longer paths
~~~~~~~~~~~~

The new arrangement makes three flows longer. tile0's read data reaches the
solver over 1 to 1.5 mm (worst solver path in release 1.0: +1.30 ns), the pan
delay output reaches the sharpener from band S over about 1.5 mm (+1.51 ns
from the same register in 1.0), and the statistics writes reach row A over
1.3 to 1.5 mm (+2.56 ns). At about 0.4 to 0.6 ns a buffered millimetre at
slow, the first two come out near +0.7 ns, the bar at global route, so they
are the paths to read first in each floorplan's timing report. Every one of
them starts at a register and ends at one, with no logic on the long wire, so
the repair can buffer it without touching the logic.

Pins, grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins stay on their 1.0 edges, each between the macros that bound its
region, 10 um in from their corners:

==============================  =====  ================================  ====
ports                           edge   position (um from the die's       pins
                                       south-west corner)
==============================  =====  ================================  ====
``s_axis_*``                    west   band S, y 212.68 to 466.28        27
``m_axis_*``, ``stat_err``      east   band N, y 822.74 to 1,365.92      102
clocks, ``rst_n``, ``scan_*``   south  between D M and D E,              21
                                       x 1,776.08 to 1,943.12
==============================  =====  ================================  ====

The east pins now face the free slot B E and band N, where the sharpener and
the output registers are; 102 pins at two tracks apart take 86 um of the 543
um.

The power grid is release 1.0's (above): Metal1 rails, TopMetal1 straps 4.0
um wide every 100 um as the block's supply pins, and Metal5 straps over each
memory. The chip's TopMetal2 rails feed the straps where they cross them,
every 200 um along each strap, so the feed points follow the new outline and
2.0 has its own list (``signoff/dmsc_compact_power.toml``, generated from
2.0's floorplan). Release 1.0's list would put feed points outside the 2.0
die.

Memory clock lead
~~~~~~~~~~~~~~~~~

The clock root stays at the south pins, in the channel between columns M and
E. The lead chains of the tile macros and of pan0 now run up to rows A and
B, about 1,300 um up and up to about 1,500 um across, with a buffer every 300
um, as in release 1.0. Release 1.0's tree aimed at 1.05 ns at slow and 0.45
ns at fast; its routed layout leads by 0.830 ns and 0.403 ns (clock report,
functional mode), 30 ps and 53 ps over the limits of 0.80 and 0.35 ns.
Release 2.0's tree aims at 1.15 ns and 0.50 ns. As in release 1.0 the fast
aim binds, and the tree needs 13 delay buffers under its root, against 12.
We expect the routed leads to come out about 0.1 ns over release 1.0's, so
that at least 100 ps stay at each corner; run 16 measures them. The lead
stays under 2 ns, where a fast read would race its capture register. The
input side pays for it: a path into ``A_MEN`` keeps 9.8 - 0.30 - 1.15 - 0.37
- 0.41 = 7.57 ns for logic and wire at the aim, and about 7.4 ns at the
largest lead that the chains give.

Judging a floorplan
~~~~~~~~~~~~~~~~~~~

Each floorplan is judged at global placement and global route, before any
detailed route: no overflow at global route; at least 80% of each unit's
cell area inside its planned region (the clock multiplexer and the reset
synchronizer, which drive the whole block, are not judged); setup slack at
slow of at least +0.7 ns at global route; and after the tree the memory
clock lead at both corners above the limits with the margin above. A
floorplan that misses is changed at its cause, and the reason goes into the
run record.

Release 2.1: the 125 MHz grade
------------------------------

Release 2.1 is a faster grade of the block for sensors that are read out
faster. It has release 2.0's function (release 1.1's, with COLOUR_OFF) at a
``clk_pix`` of 8.0 ns at the slow corner, on release 2.0's die, pins, pin
layers and feed points, so that the chip can take it in place of 2.0 without
touching its floorplan. Everything else is as in the sections above: 0.30 ns
setup and 0.05 ns hold uncertainty, 5% OCV, hold at both corners, the port
budgets of 3.9 ns in and 4.9 ns out (the logic outside does not get faster),
``clk_scan`` at 40 ns in shift mode, two pixels a clock, K = 58, the
block's share of IR drop and signals up to Metal5. Release 2.0 stays the
102 MHz grade.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

The figures come from the tables under "Timing budgets", with 1.8 ns less
period.

=====================================================  ========  ========
budget at slow (ns)                                    9.8 ns    8.0 ns
=====================================================  ========  ========
register to register, for logic and wire (derated)     8.80      7.00
1024x64 read, before the memory clock lead             +1.45     -0.35
512x64 read, before the lead                           +2.36     +0.56
path into ``A_MEN`` at a lead L                        8.72 - L  6.92 - L
input port, left for the wire                          5.27      3.47
output port, left for the wire                         4.11      2.31
=====================================================  ========  ========

A 1024x64 read therefore needs the lead at its capture register to be more
than 0.35 ns, and every input of that memory pays for the lead. At the
largest lead that release 2.0's chains give (about 1.6 ns at slow), a path
into ``A_MEN`` keeps 5.3 ns for logic and wire.

Where release 2.0 stands at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized release 2.0's sources for 8.0 ns (37,155 cells, against
35,358 at 9.8 ns) and laid them out on release 2.0's floorplan with its lead
aims, through placement and global route, then to a routed layout so that
the sign-off's timer could read it (run 18). The worst setup slack of each
class at slow, by ``scripts/flow_classes.py`` on each stage's endpoints
(each endpoint's worst path, classed by the units of its start and end; a
long flow crosses between the two regions):

==============================================  =========  ======  =========
class                                           placement  global  sign-off
                                                (ideal     route
                                                clocks)
==============================================  =========  ======  =========
solver                                          +0.018     +0.733  +0.947
memory read                                     -0.312     +0.915  +0.951
infill                                          +0.067     +0.736  +0.923
sharpener                                       +0.463     +0.930  +1.355
long flow, tile memory to sharpener             +1.453     +0.744  +1.061
long flow, pan delay to sharpener               +0.255     +0.800  +1.137
long flow, infill to statistics                 +1.043     +1.158  +1.629
memory writes (data and mask)                   +1.451     +1.229  +1.138
memory enables and addresses                    +1.135     +0.966  +1.201
ports                                           +0.940     +1.237  +0.906
clock-gate enables                              +3.487     +3.134  +2.323
==============================================  =========  ======  =========

Every class meets 8.0 ns with 0.9 ns or more at sign-off, and with 0.7 ns
or more at global route. Synthesis at 8.0 ns spent 5% more cells, mostly on
the solver's and the infill's paths, which at 9.8 ns had been built for
area. The memory read misses only at placement, where the clocks are still
ideal and there is no lead. The order of the classes changes between the
stages, and single endpoints move far more than the worst of a class: the
memory inputs lost up to 1.3 ns from global route to sign-off (pan3's
``A_ADDR[6]`` went from +2.55 to +1.24 ns), and the worst port path, from
``scan_in[2]`` through a 0.97 ns hold delay cell into a solver flop's scan
input, from +1.35 to +0.91 ns. A scan or reset input has 8.0 - 4.9 - 0.30 -
0.33 = 2.47 ns for its wire and cells. So a layout is judged at global route
by the bars below, and its timing is read again at sign-off before it is
taken.

In the flow's own timing of the first pass of run 18 the worst path was
``scan_en`` into the tile memories' ``A_MEN`` (-0.48 ns at global route),
because the layout timed ``scan_en`` at the pixel clock with its 4.9 ns
outside delay. The sign-off holds ``scan_en`` low in functional mode and
times it at ``clk_scan`` in shift mode, where it has +24.6 ns, so release
2.1's layout leaves its setup at the pixel clock out and keeps its hold
(see "Layout"). The second pass, with that setting, gave the figures above
and replaced the first pass's logs.

The plan expected the 1024x64 read and the memory enables to miss together,
because a lead moves slack one for one between them. Measured, the sum of
each 1024x64 macro's worst read and worst input slack is +2.1 ns (pan0) to
+2.5 ns, not below zero. The read register's clock comes 1.21 ns after the
memory's (pan2), and the access takes 7.69 ns derated at that clock slew and
load. The estimate had been scaled from release 1.0's run 10, in which the
read had +1.32 ns at 9.8 ns with the capture register clocked much closer to
its memory.

Memory inputs
~~~~~~~~~~~~~

No memory input gets a register at its pin. A register computed a clock
earlier would be free in the latency ledger below, but no report shows a
memory input path whose logic is the cause of a miss: the worst input of
each group has 1.14 ns (1024x64) and 2.46 ns (512x64) at sign-off. ``A_MEN``
stays gated by ``scan_en`` in the memory wrapper, as in every release.

Memory clock lead per macro group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead is now set per macro size. In run 18, at release 2.0's aims of 1.15
and 0.50 ns, the 1024x64 reads had +0.95 to +1.10 ns and their inputs +1.14
ns and more; the 512x64 reads had +1.17 ns and more and their inputs +2.46
ns. So the 1024x64 group aims 0.1 ns higher and the 512x64 group 0.15 ns
lower, which moves lead from the line memories' reads, where it is not
needed, to their inputs.

=====================  =========  =========  =================================
macro group            slow aim   fast aim   window
=====================  =========  =========  =================================
1024x64 (pan, tile)    1.25       0.50       at least 0.80 slow and 0.35 fast,
512x64 (line)          1.00       0.40       and under about 2 ns at the read
                                             capture register
=====================  =========  =========  =================================

The aims are floors for the tree builder, on placement wires, not the leads
of the routed layout. Both groups share the register delay under the tree's
root, which goes in in steps of about 0.1 ns at slow and 0.04 ns at fast
until every memory meets both its aims. The fast aim of the 1024x64 group
binds, so on placement wires that group's slow leads came out 0.1 to 0.26 ns
over their aim, and its slow aim hardly moves them. The 512x64 chains get
buffers until they arrive about 0.25 ns after the 1024x64 ones. Routed, the
leads come out 0.1 to 0.3 ns lower than after the tree (clock report of
release 2.1's layout, run 18):

=====================  ===============  ===============
macro group            slow lead (ns)   fast lead (ns)
=====================  ===============  ===============
1024x64                1.17 to 1.32     0.52 to 0.59
512x64                 1.06 to 1.15     0.49 to 0.53
=====================  ===============  ===============

These leads are measured from the earliest register that drives a memory.
A later driving register sees more: an input path into ``A_MEN`` is budgeted
at the largest lead that a macro's inputs see, about 1.85 ns at slow for
pan0, which leaves 6.92 - 1.85 = 5.07 ns for logic and wire. With a fast aim
0.05 ns higher in both groups (1.25/0.55 and 1.00/0.45 ns) the tree's
buffers crowded Metal2 below tile1 to one track over its capacity at global
route (run 18), so the lower fast aims were kept; the 512x64 group's routed
fast lead still keeps 0.13 ns over the limit. The upper end of the window is
judged at the read capture registers, where a fast read would race its
register: the fast read takes 2.39 ns (512x64) and 2.71 ns (1024x64)
before derating, and the routed leads are checked at both corners by the
clock report.

Latency ledger
~~~~~~~~~~~~~~

K stays 58. Every clock of the coefficient path, counted from the RTL and
checked by simulation (the bench at smaller K on a copy of the sources, with
each change behind a define), at line periods of 1,024 and 1,025 clocks:

========================================  ======  ======  ==============================================
item                                      1,024   1,025   from
========================================  ======  ======  ==============================================
decoder, pins to the line start           3       3       ``dmsc_seq`` pin, beat and pixel registers
O, line start to the solver's column 0    12      16      ``dmsc_solver`` ``row_wait``, ``phase``
read
512 slots of 8 clocks (tile 511 is        4,096   4,096   ``dmsc_solver`` slot counter
solved in slot 512)
p2, slot start to the coefficient write   26      26      op table, write at phase 2
wait in the tile memory's holding         0       0       ``dmsc_tile_mem`` ``held``
register
write to a read that sees it              1       1       the macro stores at the end of the write's clock
p3, coefficient read to the output pin    7       7       read register, ``vertical``, ``column``,
                                                          ``blend``, ``product_high``, ``colour``, output
three line periods                        -3,072  -3,075  read in line time 4T+14, row started in 4T+11
first beat served by column 511           -1,021  -1,021  ``READ_LEAD`` = K - 11
smallest K                                52      53      measured: 51 fails at 1,024 and 52 at 1,025
margin at K = 58                          6       5
========================================  ======  ======  ==============================================

p1, from the line start to the statistics word of column 0 written, is 10
clocks (13 from the pins). It does not enter the sum, because the solver
starts its rows from its own counters, but it bounds O from below. The
solver reads column 0 in clock 12. A statistics write wins its macro, and a
solver read that meets it waits one clock in the holding register and then
sees the new word, so the write may come as late as clock 12: two clocks on
the statistics side are free (moving the write by 1 and 2 clocks passes, by
3 fails at tiles 0 and 1). At an odd line period every other row waits 4
clocks for the solver's slot phase, of which the longer period gives back 3,
so 1,025 has one clock less margin than 1,024. The holding register's wait
is counted as 0, although at 1,025 the last write of an odd row meets the
sharpener's read of column 508 and lands a clock later (clock 1,064 of line
time 4T+14). The sharpener reads every other clock, so a write that waits
lands on the free clock before its next read, and it can only be late if it
was asked for in the clock of the column 511 read itself. This ledger replaces the
estimate of about 54 under "Latency K", which left out the slot of tile 511
and the clock between a write and the read that sees it.

What a stage would cost, measured at K = 58 unless marked. The statistics
side has two free clocks in all (above), and some stages draw on them:

===============================================  ============  ===============
change                                           margin spent  statistics-side
                                                               clocks used
===============================================  ============  ===============
registers at the tile memory's pins, computed    0             0
a clock earlier
the same registers placed after the present      2 (read       2
arbitration                                      only)
registers at the pan delay's pins                0             0
registers at the line buffer's pins              0             0
a stage in the infill (p1 and pan a clock        0             1
later)
a stage inside the colour product (slope and     1             0
pan operands)
a stage on the solver's read word, with the      0             1
read a clock earlier
a register at a solver lane's input              3 (read       0
                                                 only)
===============================================  ============  ===============

So stages may go on the statistics side, the solver's read word included,
up to two clocks in all: an infill stage, a late statistics write and a
read-word stage together put the write of column 0 after its read, and
tiles 0 and 1 then read old statistics (the bench fails). A stage may also
go on the infill's read side (one), and on the pan operand alone, with the
pan delay's read offset taking it back. A stage inside the colour product
is paid on p3. No stage goes at a lane's input: it delays each of the five
dependent products in series (SP x SP, M x S0, S0 x ERR, CN x S1, SL x SP)
and needs a new op table. No multicycle path is set on the read word,
because the tile read register also feeds the sharpener. Long flows between
the regions are buffered, not registered. None of these stages is needed at
8.0 ns, so none is built.

RTL
~~~

Release 2.1's RTL is release 1.1's patched sources, unchanged. Its sources
are built as a patch set on top of release 1.1's copy (``fast/``), as the ECO's
are on the committed sources, and the one patch sets the pixel clock of the
copy's design description to 8.0 ns. A patch set keeps the sources of
releases 1.0, 1.1 and 2.0 as they are, so their netlists, and with them their
signed-off layouts, rebuild byte for byte. Parameters with release 1.0's
defaults would have changed the committed files that those netlists come
from. The constraints take the period from a variable (``clk_pix_period``,
9.8 ns unless set), which synthesis, the layout and the sign-off set to 8.0
ns for release 2.1.

The synthesized netlist (37,155 cells) and its placed netlist went through
the sign-off's equivalence and RTL checks before any detailed route of
release 2.1's layout (run 18), and both passed. The equivalence check proved
each netlist equal to the synthesized one. The RTL check matched them to the
RTL by proof for 17,521 of 18,067 compare points and over 20,000 random
cycles for the other 546 (release 2.0's netlist left 277 so), 209 of them
partial-product registers of the solver lanes, which synthesis drew anew for
8.0 ns (172 in release 2.0). The project's own equivalence proof
(``make equiv``) then proved the placed netlist equal to the RTL in full,
the lanes included, so the lanes keep their new structure.

Layout
~~~~~~

Release 2.1 is laid out by release 2.0's flow on release 2.0's floorplan
and feed points, with its own settings:

* the period of 8.0 ns, and the lead aims per macro group above;
* each signal pin placed where release 2.0's layout has it, because the
  router's pin placer follows the netlist and would move them;
* a buffer beside every output pin, so that no output ends a long wire,
  which a timing model reads less exactly;
* slew, load and fanout repaired again after each setup repair, setup then
  taken back by sizing alone, and every single-strength driver of a reset
  pin made double, because at 8.0 ns the setup repair builds buffers over
  the fanout limit and weak trees into the reset pins;
* ``scan_en``'s setup at the pixel clock left out of the layout's own timing.

That last setting touches only the flow: the sign-off reads the committed
constraints, which hold ``scan_en`` low in functional mode and time it at
``clk_scan`` in shift mode. Its hold stays timed in the flow, so that the
shift paths are repaired as before. Run 18 shows why each setting is there.

A layout is judged at placement and global route before any detailed route:
no overflow at global route, each unit's cells inside its region as for
release 2.0, setup at slow of at least +0.3 ns at global route (release
2.0's sign-off came out 0.5 ns above its global route), and after the tree
the memory leads inside their windows at both corners. The floorplan
changes only for a cause that the reports show. A project check compares
release 2.1's die, pins (name, layer, shape and position) and feed points
with release 2.0's.

Power is reported at the 125 MHz workload. Release 2.0's 50.5 mW scaled by
frequency gives about 62 mW, and the static drop is checked again at that
current.

Release 2.2: the low-power grade
--------------------------------

Release 2.2 is release 2.1 at 10% less power: at most 56.3 mW at the 125 MHz
workload, against release 2.1's 62.64 mW. The camera carries four blocks and
the image processor's thermal budget asks for the power back. Everything else
is release 2.1's: the function with COLOUR_OFF, K = 58, ``clk_pix`` at 8.0 ns
at the slow corner under every limit of the sections above, ``clk_scan`` at
40 ns in shift mode, full scan and clock gating, and release 2.0's die, pins,
pin layers and feed points. Release 2.1 stays as released.

The figure is the sign-off's power check: the locked bench's workload run
(three frames of 16 lines, a frame every 28 line periods and 58 clocks,
86,270 clocks) on the final netlist with extracted parasitics, at 8.0 ns and
the typical corner. It counts memory accesses, clock edges and real toggles,
not glitches, so only measures that remove those are built. A lower supply,
other threshold voltages (the kit's cells have one), power switches and a
slower clock are out of scope.

Where release 2.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20 rebuilt release 2.1's layout (its final DEF equal to the released one)
and ran the power check on it: 62.64 mW, as in run 19.
``scripts/power_table.py`` reads the check's per-instance table and the
activity that it used. Macros and registers carry their unit's name; the
synthesized netlist is flat, so logic and repair buffers can't be given a
unit and are counted in one row. A register's clock-pin power is its clock
edges times 18.8 fJ an edge, fitted by least squares over the table's 5,036
registers (their internal power against the toggle rates of their clock,
data and output pins; rms error 0.34 uW of 3.22 uW); the rest of its power
is under register data.

======================  ======  ======  =========  ========  ======  =======  =======
unit (mW)               macros  clock   register   register  logic   leakage  total
                                tree    clock      data
                                        pins
======================  ======  ======  =========  ========  ======  =======  =======
infill                  13.246  0.064   2.336      0.930     0.332   0.002    16.910
statistics              0       0.003   0.024      0.035     0       0        0.062
pan delay               5.055   0.028   2.368      0.313     0.343   0.004    8.111
tile memory             9.426   0.006   1.153      0.252     0.264   0.003    11.103
solver                  0       0.094   1.336      1.517     0       0.001    2.948
sharpener               0       0       3.589      0.703     0       0.001    4.292
decoder and sequencer   0       0       1.698      0.329     0       0        2.027
output registers,       0       0       0.492      0.118     9.705   0.005    10.320
logic and buffers
clock buffers           0       6.865   0          0         0       0        6.865
total                   27.727  7.060   12.997     4.196     10.643  0.016    62.638
======================  ======  ======  =========  ========  ======  =======  =======

The clock-tree column of a unit is its clock gates; the check's own clock
figure, 8.37 mW, also counts the wires of the clock nets. The memories and
the register clock pins are two thirds of the total.

Memory accesses
^^^^^^^^^^^^^^^

Each macro's reads and writes over the workload, counted by a monitor bound
into the memory wrappers of the bench build (``tests/power/access_count.sv``,
``make access-count``), against its power in the check and as counted
accesses times the Liberty energies of the kit (typical corner; 512x64: 80.0
pJ a write, 68.9 pJ a read, 0.35 to 0.55 pJ disabled; 1024x64: 110.9, 91.8
and 0.44 to 0.50 pJ):

==================  ======  ======  =======  ======  =======
macro               reads   writes  a clock  check   counted
                                             (mW)    (mW)
==================  ======  ======  =======  ======  =======
line0               24,576  24,576  0.570    4.456   5.325
line1               24,576  24,576  0.570    4.439   5.325
line2               24,576  24,576  0.570    4.352   5.325
pan0 to pan3, each  4,608   4,608   0.107    1.265   1.404
tile0               18,432  4,608   0.267    3.081   3.233
tile1               23,040  4,608   0.320    3.652   3.843
tile2               16,896  3,072   0.231    2.695   2.784
all ten                             2.956    27.733  31.451
==================  ======  ======  =======  ======  =======

The line buffer makes 1.709 accesses a clock, the pan delay 0.427 and the
tile memory 0.819. No macro is enabled in blanking, the pan delay writes and
reads each word of a row once, the tile memory reads a shared or clamped
row once, and every word read is used, so the only accesses to remove are
the line buffer's.

The check weights each of the macro's Liberty states of ``A_MEN``,
``A_WEN`` and ``A_REN`` by the product of the three pins' duties, as if they
were independent; that is why it reads 27.7 mW where the counted accesses
give 31.5. A change in how the wrappers drive ``A_WEN`` and ``A_REN`` alone
would move the check's figure without saving an access (with ``A_WEN`` and
``A_REN`` both qualified by the request, the check's macro figure would fall
by more than half). Release 2.2's wrappers keep release 2.1's encoding
(``A_WEN`` the write bit, ``A_REN`` its complement, ``A_MEN`` the request
with ``scan_en`` low), and every memory measure below is estimated in both
forms.

Registers clocked on every edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

2,318 of the 5,036 registers see every clock edge, for 10.64 mW of clock-pin
power. The solver's steps and lanes, the statistics word, the infill's
windows and the pan delay's beat slots are already behind gates. The groups,
largest first:

=============================================  =========  ===========  =======================
group                                          registers  clock pins   loads a new value
                                                          (mW)
=============================================  =========  ===========  =======================
read capture registers of the ten IHP          637        2.876        on the clock after a
memory wrappers                                                        read (5.3 to 28.5% of
                                                                       clocks; 5.3 to 26.7%
                                                                       after the read skip)
pan delay's row start table                    160        0.727        on a row's first beat
sharpener: horizontal blends, products,        420        1.967        on a row's beats (57%)
colours and pan
sharpener: vertical blends, column pairs and   249        1.166        on column events (29%)
steps
decoder and sequencer: register set, shadow    205        0.963        at a start of frame or
set and staged packet values                                           a packet's beats
decoder and sequencer: pin, beat and pixel     72         0.339        on every input beat
data
``m_axis_tdata``                               96         0.450        every clock (0 outside
                                                                       a row)
counters, line attributes and the rest         479        2.156
=============================================  =========  ===========  =======================

The clock buffers spend 6.87 mW on 5,046 sinks, about 1.36 uW a sink, most
of it in the leaves; a leaf that moves behind a gate stops with its
registers.

Measures and their expected savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In order of saving, from the tables above:

====  =======================================  =========  =========  ==================
#     measure                                  check      counted    keeps
                                               (mW)       (mW)
====  =======================================  =========  =========  ==================
1     line buffer writes, whole row slots      3.17       4.27       K, the ledger, the
                                                                     sky130 byte masks
2     gates on the IHP read capture            2.45                  the read path
      registers                                                      untouched
3     line buffer read skip                    2.11       2.45       K
4     gates on the sharpener's pipeline        1.68                  K, the coefficient
                                                                     path's clocks
5     the tree's leaves behind the new gates   about 1.4
6     gate on the pan delay's start table      0.73                  K
      total                                    11.5
====  =======================================  =========  =========  ==================

Release 2.1's 62.64 mW needs 6.34 mW less. The six measures give about
11.5 mW in the check, less about 0.15 mW for the gates and their enable
registers and about 0.2 mW for the longer row wires of measure 1 (each bit
of the incoming row now goes to two or three macros instead of one), so the
sum covers the target with about 5 mW to spare. The register measures
alone (2, 4, 5 and 6) give about 6.1 mW after their costs, about 0.2 mW
short, so at least one line buffer measure is needed. The register
measures are clock edges only, the same in both forms. Every
measure keeps K, timing at 8.0 ns (no measure adds a clock on the pixel or
coefficient path, or logic between a macro and its capture register), scan
(each gate takes ``scan_en`` as its test enable) and the sky130 reference,
whose wrappers take the same per-macro requests and byte masks.

Not built, with their savings: gates on the decoder's register, shadow and
staged sets (0.96 mW) and on its pin registers (0.34 mW),
``m_axis_tdata`` (0.45 mW clocked, at most 0.19 mW gated, since it loads 0
on every clock outside a row, and its gate would have to be open in reset
and on the clock after a row's last beat), a tree built anew for power, and
operand isolation. The infill's site units, for one, compute on every
window word of the 16 read line times while the main site's result is used
in 8 and the lower site's in 4; isolating their inputs would save part of
their logic power. The table can't give that figure, because the netlist's
logic carries no unit name (10.6 mW of logic and buffers in all). These
measures stay for a later release if the figure falls short.

Line buffer: whole row slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.1 keeps four bits of every pixel in each of the three 512x64
macros, so a row write (48 bits every other clock) enables all three.
Release 2.2 keeps each row slot whole: the row in slot s sits at bits 48s to
48s+47 of the 192-bit word of the three macros side by side, pixel p at
48s+12p. Slots 0 and 3 then lie in one macro each (line0, line2) and slots 1
and 2 in two (line0 and line1, line1 and line2), and every slot edge is on a
byte, so the sky130 wrappers' byte masks still hold. A row write enables 1.5
macros on average instead of 3, which removes 36,864 of the workload's
73,728 writes (0.427 a clock).

The slot of a line's row is fixed for the line, so each macro's write select
is a register loaded on the line-start edge from the line index, as
``line_phase`` is. At a line period of 1,024 the last write of a line falls
on the edge of the next line start, and it still uses the select loaded at
its own line start. ``A_WEN`` stays the write bit of the schedule for all
three macros; only ``A_MEN`` is per macro.

Line buffer: read skip
^^^^^^^^^^^^^^^^^^^^^^

In line time n the buffer reads rows n-4 to n-1 into the window, and the
infill fills output row n-2. Rows 4T and 4T+3 hold no colour site; in the
line times that output them (n mod 4 = 2 and 1) neither site unit runs
(the main site runs in line times n mod 4 = 0 and 3, the lower site only in
4T+3), and the pan pass-through reads only the window row of slot
(n+2) mod 4, that is row n-2 itself. So those line times read only the
macros that hold that slot: line0 for slot 0 (n mod 4 = 2) and line2 for
slot 3 (n mod 4 = 1). Frames are whole tile rows (FRAME_LINES a multiple of
4, which the decoder enforces), so line time 3, whose row -1 takes row 0,
and the bottom line time (n = FRAME_LINES), whose incoming row takes row
FRAME_LINES-1 from slot 3, fall in phases 3 and 0 and read every macro. The
read select is therefore a function of n mod 4 alone, a register loaded at
the line start beside the write select.

Over a 16-line frame, reads run in line times 2 to 17; eight of them (2, 5,
6, 9, 10, 13, 14 and 17) skip two macros each, 1,024 reads, so 8,192 reads
a frame and 24,576 over the workload (0.285 a clock). The words of the
skipped macros keep their last value in the window, where nothing uses them.

Clock gates
^^^^^^^^^^^

* Each IHP memory wrapper clocks its read capture register through a gate
  that opens on the clock after a read of that macro, from a register of
  the wrapper's own request, write bit and ``scan_en``, as the sky130
  wrapper already loads its register. The macro holds its output until the
  next read, so the register holds the same word as in release 2.1 on every
  clock that a later stage reads it, and nothing new sits between the macro
  and the register.
* The pan delay's row start table (16 starts of 10 bits) is clocked only on
  a row's first beat.
* The sharpener's column pipeline is clocked in groups, each only on the
  edges that load a value a later stage uses: the slope and offset vertical
  blends on their column reads, the column pairs and steps on their column
  events, the slope blends on a row's beats, the offset blends, products and
  the held pan a clock later, the colours and the output pan a clock after
  that. The output beat is the same on every valid clock; between rows these
  registers keep their last values, which ``m_axis_tdata`` never shows,
  since it loads 0 on every clock without a beat.

Every gate is the kit's latch-based gate behind the wrapper of the sections
above, beside its registers in their unit's region, with ``scan_en`` as its
test enable so that the scan chains shift through it. Its enable comes from
registers of the same clock and is timed at 8.0 ns. ``scan_en`` still holds
``A_MEN`` low. A gate or enable left open is invisible at the ports, so the
sign-off's mutant check can leave such mutants alive; each survivor goes
through the project's survivor procedure (a unit-bench assertion seen to
fail on it, or a proof), and the pan delay and the tile memory have unit
benches, with per-macro access counts and a capture-gate assertion, before
any gate goes into them.

Sources and layout
~~~~~~~~~~~~~~~~~~

Release 2.2's sources are a patch set, ``lowpower/``, applied in name order
to a copy of release 2.1's sources (themselves release 1.1's with the
``fast/`` patch), one patch a measure. The committed sources and the earlier
patch sets stay as they are, so releases 1.0, 1.1, 2.0 and 2.1 build byte for
byte, which ``make signoff`` checks by their DEF checksums; and each measure
can be read, reverted or carried to a later release on its own. The same
form served releases 1.1 and 2.1.

The layout is release 2.1's: release 2.0's floorplan, pins and feed points,
with release 2.1's settings unless a report calls for a change. It is judged
at placement and global route as release 2.1 was (no overflow, units in
their regions, setup at slow at least +0.3 ns at global route, the memory
leads inside their windows at both corners after the tree), and the power
check runs on a routed layout before the whole sign-off, its table read
against the estimates above. The read capture registers now sit behind a
gate, a level deeper in the tree than in release 2.1, so their clock
arrival after the tree and the slack of the classes that start at them
(solver, infill, tile memory to sharpener) are read against release 2.1's
at global route, and the congestion map at the mouths of band S, where each
bit of the incoming row now reaches two or three line macros.

One setting is release 2.2's own. The tree's root buffer sits beside the
clock multiplexer, and the memory clock chains start there. With most
registers behind gates, placement pulls the multiplexer toward the clock
pins on the south edge, far from the memories, so the chains grow and the
routed leads fall out of their windows (run 20). Release 2.2 therefore
places the multiplexer before the tree where release 2.1's placement put
it, at 1,522, 854 um.

Release 2.3: the spare field
----------------------------

Release 2.3 is release 2.2 with a field of spare cells, so that a functional
fix found after the base layers are made can be done by changing metal and
via masks only. Its netlist, function, clock and footprint are release
2.2's: K = 58, ``clk_pix`` at 8.0 ns at the slow corner under every limit of
the sections above, ``clk_scan`` at 40 ns in shift mode, full scan and clock
gating, at most 56.3 mW at the 125 MHz workload, and release 2.0's die, pins,
pin layers and feed points. No RTL, model, bench or run list changes, and
releases 1.0 to 2.2 build byte for byte (2.2's final DEF joins the release
checksums). The fix itself is the next release's job, judged by the
sign-off's frozen check with ``keep = ["base_layers"]``.

Fix classes
~~~~~~~~~~~

Most functional fixes land in the decoder and sequencer, the control-heavy
unit. We plan for four classes, and the field is sized so that the clusters
within reach of the registers a fix lands on together hold it.

==================================  ==========================================  =====================================
class                               example                                     cells within reach
==================================  ==========================================  =====================================
changed decode, compare or          an address compare against a new 8-bit      4 nor2, 1 nand3, 1 nand2, 1 inv
constant in the decoder and         constant, or a legality test that takes
sequencer                           one more bit of ``write_value``
new one-bit configuration flag      a register FLAG_X at address 0x06, as       in one cluster beside the sequencer:
                                    COLOUR_OFF was added in release 1.1         4 flops, 4 mux2, 6 nor2, 2 nand2,
                                                                                1 nand3, 1 o21ai, 1 a21oi, 1 xnor2,
                                                                                2 inv; 1 flop beside each consumer
gating or forcing term on an        hold ``m_axis_tuser`` low, or force an      1 nand2, 1 nor2, 1 inv
output flag, or on one unit's       infill window select, a pan delay start
enable or select                    table load, a tile memory address bit, a
                                    solver step or a sharpener blend step
buffer for a hold or setup repair   a hold buffer on one register's input       1 buf_4 (or 2 inv)
==================================  ==========================================  =====================================

The flag is the largest, and we write it out once by hand. FLAG_X follows
COLOUR_OFF's path through the sequencer, and takes any value, as VAR_EPSILON
does:

- Decode. ``write_address == 8'h06`` is ``~a7 ~a6 ~a5 ~a4 ~a3 a2 a1 ~a0``.
  Three nor2 give ``~(a7|a6)``, ``~(a5|a4)`` and ``~(a3|a0)``, a nand3 joins
  them, a nand2 gives ``~(a2&a1)``, and a fourth nor2 of the two is the
  decode.
- Legality. Address 0x06 falls to the decoder's default, which rejects the
  packet, so the legality net (``write_legal``, one net) is cut and driven
  again as ``write_legal | decode``: an a21oi with both AND inputs on the
  decode and ``write_legal`` on B1 gives the NOR, and an xnor2 with one input
  on the cluster's tielo inverts it.
- Select. A nand2 of the existing beat write strobe and the decode, and an
  inv, give ``sel``, a legal beat to address 0x06.
- Staged register. A mux2 hold loop loads ``write_value[0]`` on ``sel``.
- Written bit. It is set with the staged register and cleared at the
  packet's start: ``D = ~(packet_open | ~(sel | Q))``, two nor2, no mux2.
- Shadow register. It loads at the commit on TLAST when the written bit is
  set or the TLAST beat is itself the write: an o21ai gives ``~((written |
  sel) & packet_commit)``, which drives a mux2 with its inputs swapped, and
  a second mux2 picks ``write_value[0]`` over the staged value when ``sel``
  is high, as the RTL's commit does.
- Active register. A mux2 loads the shadow value on the existing start of
  frame net that loads ``colour_off``.
- Copy. A consumer far from the sequencer gets a flop in a cluster beside
  it that loads the active value on every clock, with no mux2, as
  ``colour_off_out`` does. Only one long wire crosses the die, and the one
  clock of delay falls well inside the 12 line periods before the first row.

That is 4 flops, 4 mux2, 6 nor2, 2 nand2, 1 nand3, 1 o21ai, 1 a21oi, 1 xnor2
and 2 inv in the sequencer's area, exactly what a large cluster holds of
nor2 and inv, and 1 flop at each consumer. The four flops share their
cluster's clock gate, which the fix opens.

Cluster mixes
~~~~~~~~~~~~~

=========  ===========================================================  ==========  ========
mix        cells                                                        row length  area
=========  ===========================================================  ==========  ========
general    2 sdfrbpq_1, 1 slgcp_1, 2 mux2_1, 4 nand2_1, 4 nor2_1,        102.7 um    388 um2
           1 nand3_1, 1 a21oi_1, 1 o21ai_1, 1 xor2_1, 1 xnor2_1,
           2 inv_2, 1 buf_4, 4 tielo, 3 tiehi (48 inputs)
large      4 sdfrbpq_1, 1 slgcp_1, 4 mux2_1, 6 nand2_1, 6 nor2_1,        180.0 um    680 um2
           2 nand3_1, 2 a21oi_1, 2 o21ai_1, 2 xor2_1, 2 xnor2_1,
           2 inv_2, 2 buf_4, 7 tielo, 4 tiehi (84 inputs)
=========  ===========================================================  ==========  ========

A general cluster stands in three rows and a large one in four, about 36 by
11 um and 51 by 15 um. Only a large cluster holds the flag, so each register
of the sequencer must lie within reach of a large one; every cluster has
flops, so every consumer unit has one within reach for the copy.

Count, places and reach
~~~~~~~~~~~~~~~~~~~~~~~

The registers a fix lands on are the sequencer's (all of ``u_seq``), the
output registers (``m_axis_*``, ``stat_err``, ``colour_off_out``) and each
unit's controls: the infill's selects, line, token and window bounds, the
pan delay's start table and its read and write counters, the tile memory's
selects and pending reads, the solver's fetch and solve steps and write
strobe and address, the sharpener's beat, blend, row and column steps, and
the statistics' address. ``scripts/spare_field.py`` lists them by name
pattern, 1,038 registers. Every one must lie within 150 um (Manhattan, from
its origin to the nearest spare cell) of clusters that together hold each
fix class (the flag in one cluster), so that a metal-only connection stays
short at 8.0 ns. The buffer class applies to every register of the block at
300 um.

``scripts/spare_plan.py`` places the clusters. It takes legal places in the
rows of both bands, the free slots and the channels, leaves out the
keep-out zones below, and picks places greedily, the registers that few
places reach first, until every listed register is within 100 um of a
cluster (two clusters for the sequencer and the output registers where two
fit) and every register within 230 um, with clusters at least 50 um apart
and their footprints clear of each other. Every sequencer register must be
within 100 um of a large cluster, the fewest large clusters that do so
being chosen. The 50 and 70 um margins are for release 2.3's own placement,
which moves registers once the clusters stand: in the first trials the
placer moved listed registers by 26 um at the median and up to 300 um, and
seven fell out of reach. So the registers count at their places in release
2.2's final layout and, where a legal place reaches them, in five global
routes of earlier plans (run 23); a register that no place reaches within
100 um, such as the solver's write registers between tile1's pin rows and
the solver's band, is planned at 140 um. The result is 68 clusters, 56
general and 12 large, listed in the spare plan table
(``doc/spare_plan.rst``, generated by ``make spare-plan``). The plan is
fixed with release 2.3's base layers: ``make spare-plan`` writes its plan
and table under ``build/spare/`` and never over ``flow/spare_plan.tcl``,
which it can't reproduce without run 23's trial routes, which are not
kept.

Keep-out zones:

- the memory halos (40 um), where no row stands;
- 40 um of rows in front of each memory's pin edge beyond its halo, where
  the registers that drive the memory pins stand and the memory leads are
  set;
- gcells whose 3 x 3 neighbourhood used more than 85% of its free tracks,
  all layers together, in release 2.2's global route (24 gcells, read from
  the router's gcell usage by ``flow/congestion_map.tcl``);
- the mouths of the channel between columns M and E, where it meets band S
  (1,766 to 1,953 um by 396 to 600 um) and band N (760 to 932 um), where
  trials overflowed;
- Metal2 below tile1 (981 to 1,766 um by 1,266 to 1,336 um), where the
  tree's buffers came within a track of overflow in release 2.1's trials
  and release 2.3's overflowed;
- the solver's band near (1,332, 1,188) um (1,260 to 1,400 um by 1,120 to
  1,260 um), where release 2.2's first route was one track over, and its
  tightest area in release 2.2 (1,340 to 1,430 um by 1,050 to 1,120 um);
- the infill's tightest area in band S (1,740 to 1,960 um by 250 to 390 um),
  91% in release 2.2 and one track over in a trial;
- the middle of the channel between columns W and M in row C (834 to 941 um
  by 530 to 800 um), which carries about 270 crossings at 58% of its
  tracks.

The reach is met from beside them. The sequencer and the pan delay's
counters sit at the south end of the channel between W and M, so several
clusters stand at that channel's ends.

Ties
~~~~

Every spare input sits on a tielo or tiehi of its own cluster, never on a
rail, so that a fix cuts one short connection to free an input. The kit's
Liberty and the sign-off's electrical check hold a net to a fanout of 8,
so a cluster carries one tie for every eight inputs of a level (7 in a
general cluster, 11 in a large one), each placed in the row beside its
loads. The flops' D, SCD, SCE and RESET_B, the clock gate's GATE and SCE,
and the inputs of mux2, nor2, xor2, xnor2, inv and buf go to tielo; those of
nand2, nand3, a21oi and o21ai go to tiehi, so each cluster has both levels
at hand. Outputs are left open. A spare flop is held in reset with D, SCD
and SCE low, so its Q is a constant 0 and it never toggles. The ties and
every spare cell and net are kept (dont_touch), and the flow's tie repair
leaves them as they are. A fix that moves an input to a tiehi that already
has 8 loads first frees one of its inputs, which a fix does anyway when it
takes a gate.

Clock and reset
~~~~~~~~~~~~~~~

Each cluster's flops are clocked by the cluster's own clock gate (slgcp_1),
whose GATE and SCE are tied low, so the flops see no edge. The gate's CLK
hangs on the clock multiplexer's net with the registers before the tree is
built, so the tree builder balances it as a sink of the ungated tree. Two
other ways were tried and dropped (run 23). Hung after the tree on the
nearest leaf with room, a gate landed on leaves behind functional clock
gates, which would clock a used spare only when that gate's enable is high,
and stubs of about 170 um put four register clock pins over the slew
limit; on the ungated tree alone the stubs ran up to 670 um, because most
of the block's registers are gated and the ungated leaves are sparse. A fix that uses the
flops opens the gate in metal: GATE moves to a tiehi of the cluster or to a
load event, and SCE to the nearest ``scan_en`` net, so that the flops get a
clock that the tree already balanced.

A used flop must also leave reset. Only 399 registers of the block have a
reset (the rest are scan flops whose RESET_B sits on a tiehi tree), so the
flag's four flops take the block's reset through one of their large
cluster's buf_4: one more load on a reset net within 300 um. A copy beside
a consumer loads on every clock, so its RESET_B moves to the cluster's
tiehi. The reach check counts a reset net with room within 300 um of every
large cluster, and a ``scan_en`` net with room within 300 um of every
cluster, which its buf_4 fans out to the used flops and the gate. The fix
times reset recovery and removal and ``scan_en``'s shift paths again.

Scan
~~~~

The unused spares stay off the scan chains. The scan stitch, the floorplan
check and the scan-shift check leave out spare cells whose scan enable is
still on a tie of their cluster, by the release's spare prefix
(``spare_``); the prefix is empty for releases 1.0 to 2.2, so their
layouts and checks are unchanged. A spare that a fix has used is checked as
any other scan flop or clock gate. The reach check proves every spare flop
off every chain. A fix that uses spare flops keeps full scan by metal-only
hops into the nearest chains, one flop a chain and the shortest chains
first: the net from a chain flop's Q to the next flop's SCD is cut, and the
spare flop goes between them (SCD from the first, Q to the second's SCD,
SCE to ``scan_en``), so the chains stay within one flop of each other. One
plain flop (the reset synchronizer's first stage) stands against a limit
of two, so a single used flop could instead be listed as unscanned.

Cost
~~~~

============================  ==============  ==========================================
item                          estimate        basis
============================  ==============  ==========================================
cells                         2,120           68 clusters, ties included
cell area                     29,909 um2      4.2% of release 2.2's 707,605 um2
utilization of the core       +0.64 points    4,650,367 um2 of core, memories included
tree sinks                    +68             one clock gate a cluster
power                         0.43 mW         a gate's clock pin 1.9 uW (Liberty's 7.5 fJ
                                              an edge) and 0.9 uW of pin load, 0.19 mW
                                              for 68; about 7,500 um more clock wire
                                              (0.176 fF/um), 0.24 mW, as the first
                                              trial's tree showed; leakage under
                                              0.01 mW; over the target of 0.3 mW
============================  ==============  ==========================================

The sign-off's checks see the spares as follows. Structure finds no
constant output or unread input among them, since their outputs drive
nothing, and needs no allowance (an ``[[allow]]`` for them matched nothing
and failed). Equiv and rtl compare register by register from matching start
states, and the spare flops have no path to an output. Gatesim runs the
bench on the final netlist, where the spares hold their reset. LVS compares
them as ordinary cells. The first placed netlist with spares went through
structure, equiv, rtl and gatesim before any detailed route (run 23).

Own checks
~~~~~~~~~~

``scripts/spare_table.py`` writes the spare table from the final layout
(``doc/spare_table.rst``): each cluster's place, cells, ties with their
fanout, clock gate and the nearest reset and ``scan_en`` nets with room.
``scripts/spare_check.py`` is the reach check: every listed register within
reach of clusters that hold each fix class (the flag in one cluster), every
spare input on a tie of its cluster at its level, no tie over 8 loads,
every spare flop behind its cluster's gate and the gate a tree sink, no
spare on a chain and no spare output read, and room on the reset and
``scan_en`` trees as above. It was seen to fail once with a cluster
removed, once with a spare input moved to a rail, and once with every
reset net full.

Layout
~~~~~~

Release 2.3 is release 2.2's netlist laid out with release 2.2's settings on
release 2.0's floorplan, pins and feed points. The clusters are placed and
fixed at the floorplan stage, after the power grid and before global
placement, so the placer, the tree and the router work around them. The
layout is judged at placement and global route as release 2.2 was (no
overflow, units in their regions, setup at slow at least +0.3 ns at global
route, the memory leads inside their windows at both corners after the
tree), with the congestion map read against the keep-out zones, and the
power check on the routed layout is read against release 2.2's by class.

Two settings are release 2.3's own. With release 2.2's, the global route
ended one to four tracks over the adjusted capacity (with real tracks
free) at places that were marginal in releases 2.1 and 2.2: below tile1,
the pan memories' pin rows and the mouth of the channel between M and E.
The placer therefore swells cells from 80% of the routes' capacity rather
than 85%, and global routing may fill 40% of Metal2's tracks rather than
35% (run 23).

Release 2.4: the metal fix
--------------------------

Release 2.4 adds the register BLANK_QUIET (interface page, "Registers") by
changing metal and via layers only, on release 2.3's base layers. A camera
that sends embedded data lines in vertical blanking makes release 2.3 raise
1,024 frame errors a line; with the bit set it raises one. Everything else is
release 2.3's: K = 58, ``clk_pix`` at 8.0 ns at the slow corner under every
limit of the sections above, ``clk_scan`` at 40 ns in shift mode, full scan
and clock gating, at most 56.3 mW at the 125 MHz workload, release 2.0's die,
pins, pin layers and feed points, and release 2.3's cells in release 2.3's
places.

RTL change
~~~~~~~~~~

Only the sequencer changes. Address 0x06 joins the decode with every value
legal, and BLANK_QUIET has the four registers that every configuration
register has: the staged value (bit 0 of ``staged_value[6]``, which has no
reset, as the other staged values), the written bit ``staged_written[6]``,
the shadow ``shadow_blank_quiet`` and the active copy ``blank_quiet``. The
frame-error term between frames gains one factor:

.. code-block:: systemverilog

   ~span & ~pin_user & ~packet_active & ~packet_open & (~blank_quiet | follows_boundary)

``follows_boundary`` is the packet-start condition's own register (the
clock before was idle or carried TLAST), so with the bit set the first beat
of a blanking line, of a lost frame's line or of an over-long frame's extra
line still pulses. The change is ``eco/blank_quiet/rtl.patch``, with the
model's and the bench's patches beside it, applied by make to a copy of
release 2.3's sources (release 2.2's, which 2.3 keeps). The bench patch
first moves the unknown address of the colour and tall runs from 0x06 to
0x07, and then adds the run ``quiet`` (tests/cases/README.rst).

The fix, gate by gate
~~~~~~~~~~~~~~~~~~~~~

The fix takes the large cluster c43 at (538, 344) um, beside the decoder,
for all of it but the last two gates of the frame-error term, which come
from the large cluster c41 at (749, 359) um beside ``beat_errors[1]``. The
nets named are release 2.3's own; a net that is not release 2.3's starts
with ``bq_``. Release 2.3's netlist gives these signals:

==================================  ==========================================================
release 2.3 net                     signal
==================================  ==========================================================
``_01246_``                         ``~a3 & a2`` of ``write_address``
``_18936_``                         ``~a0 & (a7..a4 == 0)``
``u_seq.pin_data[17]``              ``a1``
``_18947_``                         ``write_legal`` (two loads)
``_01256_``                         ``~packet_beat``
``net5245``                         ``~packet_open``, the written bits' hold term
``_18948_``                         ``packet_commit``
``net11809``                        ``frame_start``
``u_seq.pin_data[0]``, ``net2421``  ``write_value[0]``
``_31630_``                         ``frame_error``, the D net of ``beat_errors[1]``
==================================  ==========================================================

===========================  =========================================================  ======================
cell                         inputs                                                     output
===========================  =========================================================  ======================
c43 nand3_1_0                ``_01246_``, ``_18936_``, ``u_seq.pin_data[17]``           ``bq_address_n``
c43 inv_2_0                  ``bq_address_n``                                           ``bq_address``
c43 inv_2_1                  ``_18947_``                                                ``bq_legal_n``
c43 nand2_1_0                ``bq_legal_n``, ``bq_address_n``                           ``bq_legal``
c43 nor2_1_0                 ``_01256_``, ``bq_address_n``                              ``bq_load``
c43 mux2_1_0                 A0 ``bq_staged``, A1 ``u_seq.pin_data[0]``, S ``bq_load``  ``bq_staged_next``
c43 sdfrbpq_1_0 (staged)     D ``bq_staged_next``, RESET_B c43's tiehi                  ``bq_staged``
c43 nand2_1_1                ``net5245``, ``bq_written``                                ``bq_written_hold_n``
c43 o21ai_1_0                A1 ``_01256_``, A2 ``bq_address_n``, B1                    ``bq_written_next``
                             ``bq_written_hold_n``
c43 sdfrbpq_1_1 (written)    D ``bq_written_next``, RESET_B ``net7058``                 ``bq_written``
c43 mux2_1_1                 A0 ``bq_staged``, A1 ``net2421``, S ``bq_address``         ``bq_commit_value``
c43 o21ai_1_1                A1 ``bq_written``, A2 ``bq_address``, B1 ``_18948_``       ``bq_commit_n``
c43 mux2_1_2                 A0 ``bq_commit_value``, A1 ``bq_shadow``, S                ``bq_shadow_next``
                             ``bq_commit_n``
c43 sdfrbpq_1_2 (shadow)     D ``bq_shadow_next``, RESET_B ``net7058``                  ``bq_shadow``
c43 mux2_1_3                 A0 ``bq_active``, A1 ``bq_shadow``, S ``net11809``         ``bq_active_next``
c43 sdfrbpq_1_3 (active)     D ``bq_active_next``, RESET_B ``net7061``                  ``bq_active``
c43 nor2_1_1                 ``u_seq.follows_boundary``, ``u_seq.pin_user``             ``bq_inside_line``
c43 nand2_1_2                ``bq_active``, ``bq_inside_line``                          ``bq_error_kept``
c41 nand2_1_0                ``_31630_``, ``bq_error_kept``                             ``bq_frame_error_n``
c41 inv_2_0                  ``bq_frame_error_n``                                       ``bq_frame_error``
===========================  =========================================================  ======================

Three connections of release 2.3's cells are cut and driven again: the two
loads of ``write_legal`` (``_51437_`` B_N, the commit, and ``_64120_`` B_N,
the packet error and reject term) move to ``bq_legal``, which is
``write_legal | address == 0x06``, and the D pin of ``beat_errors[1]``
moves from ``_31630_`` to ``bq_frame_error``, which is ``frame_error &
~(blank_quiet & ~follows_boundary & ~pin_user)``. With TUSER high the new
factor is 1, so a TUSER beat that is not accepted is still flagged; with
TUSER low it is the RTL's ``~blank_quiet | follows_boundary``. Every input
that a used cell takes leaves its tie, and the outputs of the cells that
the fix leaves unused (16 of c43's 35 and 33 of c41's) stay open.

Clock, reset and scan of the four flops. c43's clock gate opens: its GATE
input moves from the cluster's tielo to its tiehi, so the flops take the
balanced clock that the tree gives the gate. Each flop takes its RTL
register's reset: the staged bit has none in the RTL, so its RESET_B goes to
c43's tiehi, and the three others go to the nearest reset nets with room
(``net7058``, five loads to seven, and ``net7061``, six to seven). The four
flops join chain 0, the chain that passes c43, between
``u_seq.follows_boundary`` and ``u_seq.beat_data[4]`` (SCD from the flop
before, SCE on ``scan_en`` nets ``net8247``, ``net8237`` and ``net6320``,
each at seven loads at most), so chain 0 has 635 flops and the others 631
and 632. Chain 1 also passes within 150 um of c43, but is one of the longer
chains already. The shortest chains (2, 4 and 6) come no nearer to c43 than
0.9 to 1.9 mm in release 2.3's layout, so keeping the chains within one flop
of each other would take four such hops out and back through the
sequencer's area. We take the cost instead: the longest chain grows from
632 to 635 flops, three more shift clocks a pattern. This amends release
2.3's rule that the chains stay within one flop of each other: the
floorplan check on release 2.4 leaves the hopped spare flops out of the
chains' spread, and requires exactly four of them on the chains.

New nets
~~~~~~~~

Loads, capacitance and the driver's delay, with the worst setup slack at
slow and hold slack at fast of a functional-mode path through the net
(``flow/metal_net_report.tcl``, run 26). The capacitance is the nominal
extraction's wire with each corner's pin capacitance, so it differs between
the columns only by the pins. The sign-off's timing of both modes at both
corners, recovery and removal included, is in run 26.

=====================  =====  ========  ========  ========  ========  =========  ========
net                    loads  C slow    C fast    delay     delay     setup      hold
                              (fF)      (fF)      slow      fast      slow (ns)  fast (ns)
                                                  (ns)      (ns)
=====================  =====  ========  ========  ========  ========  =========  ========
``bq_address_n``       4      25.6      28.6      0.46      0.19      2.548      0.339
``bq_address``         2      16.3      17.9      0.15      0.06      4.734      0.438
``bq_legal_n``         1      8.7       9.5       0.11      0.04      1.818      0.568
``bq_legal``           2      18.7      19.5      0.28      0.11      1.818      0.507
``bq_load``            1      7.8       8.6       0.22      0.09      4.740      0.401
``bq_staged_next``     1      10.2      10.7      0.33      0.13      4.740      0.276
``bq_staged``          3      15.0      16.5      0.41      0.17      6.542      0.196
``bq_written_hold_n``  1      6.4       7.0       0.17      0.07      3.846      0.288
``bq_written_next``    1      8.5       8.9       0.30      0.13      3.846      0.288
``bq_written``         3      19.8      21.3      0.43      0.18      6.282      0.206
``bq_commit_value``    1      3.9       4.4       0.28      0.11      4.755      0.322
``bq_commit_n``        1      14.5      15.3      0.35      0.14      2.967      0.364
``bq_shadow_next``     1      3.9       4.4       0.32      0.13      2.967      0.284
``bq_shadow``          3      20.9      22.4      0.44      0.18      6.693      0.210
``bq_active_next``     1      4.2       4.7       0.33      0.13      5.536      0.271
``bq_active``          3      16.4      17.9      0.42      0.17      6.017      0.181
``bq_inside_line``     1      7.4       7.8       0.18      0.07      5.751      0.405
``bq_error_kept``      1      44.5      44.9      0.41      0.16      5.751      0.388
``bq_frame_error_n``   1      9.1       10.4      0.21      0.09      2.974      0.388
``bq_frame_error``     1      11.8      12.3      0.09      0.03      2.974      0.388
=====================  =====  ========  ========  ========  ========  =========  ========

The longest new net, ``bq_error_kept``, runs about 230 um from c43 to c41
(44.5 fF). The tightest new path is the commit, ``write_legal`` through
``bq_legal`` to the shadow registers' enables, with 1.8 ns left. We wrote
this table from the first routed fix, so it is a measurement rather than
the estimate made before any script; the gate list above was set from
release 2.3's netlist before the fix's script ran.

Masks
~~~~~

The changed nets are routed on Metal2 to Metal4, with pin access on
Metal1; a net that keeps its wire and already reaches higher keeps that
range. So the fix changes Metal1 to Metal4 and Via1 to Via3, and Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep release 2.3's shapes,
which the sign-off's frozen check proves. The base layers (the cells and
the fill in their places) do not change.

Reference netlist
~~~~~~~~~~~~~~~~~

The sign-off's equivalence check compares the final netlist with a netlist
synthesized from release 2.4's RTL. A plain synthesis redraws about 3,800
cones of every unit, and release 1.1's flat resynthesis left six
registers of an unchanged multiplier undecided. So
``scripts/reference_netlist.py`` takes release 2.2's synthesized netlist and
replaces only the fan-in cones of the registers that the change reaches
(``packet_bad``, ``beat_errors[1]``, ``beat_errors[2]``, the shadow
registers, whose enables read ``write_legal``, and the four new registers)
with their cones from the synthesis of 2.4's RTL. ``scripts/cone_compare.py``
then shows every other cone gate for gate the same as release 2.2's, and
the reference is proved equal to 2.4's RTL before the sign-off reads it.

Flow
~~~~

``flow/metal_plan.tcl`` holds the connections above, one pin a line, and
``flow/metal_fix.tcl`` applies them to release 2.3's routed database, which
release 2.3's flow rebuilds byte for byte. It frees the used spares from
their dont_touch for the edit and keeps them again after it, routes only
the nets that gained or lost a pin (a net that only gained one keeps its
wire and gains a branch), and stops if any cell was added, removed, moved,
resized or turned, if a changed net has more than one driver or more
than eight loads, or if a net that is routed again had reached above
Metal4. ``scripts/route_diff.py`` then compares the wiring of
every net with release 2.3's. The database is saved after the edit
(``6_0_edit``, for the early checks) and after the route (``6_1_route``).
No repair step was needed: the sign-off of the routed fix met every limit
(run 26).

Release 2.4's spare table (``doc/spare_table_metal.rst``) marks the used
cells, and the reach check with ``--after-fix`` accepts them as used, keeps
every rule of release 2.3 for the unused ones and reports what the field
still holds. After this fix no listed register loses the reach of any
class; c43 and c41 no longer hold a whole flag, so the sequencer's flag
class now comes from c44, c47, c49 and c56 (and a few registers from c32,
c34, c35, c48 and c50), all within 150 um, with the worst register at 137
um.

Reference model
---------------

The Python reference model in ``model/`` is bit-exact to this page and the
interface page. It takes the per-clock input stream and gives every output
beat with its clock and every ``stat_err`` pulse.
