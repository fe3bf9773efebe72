Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A later reading of the plan gave three
more cases (S1 to S3), and a review of the signed-off block a fourth (S4),
which changed the RTL after its freeze. The plan of release 1.1, the
COLOUR_OFF register added by ECO, was reviewed twice: once as a plan (E1 to
E5), and once more with the interface page and the detailed ECO plan before
the ECO was run (E6 to E8). The plan of release 2.0, the compact outline, was
reviewed as a plan (C1 to C10), and its derivation in the specification was
read once more, with the layout scripts and checks, before the first layout
(D1 to D11). The plan of release 2.1, the 125 MHz grade, was reviewed as a
plan (G1 to G4), and its specification section, derived from the measured
layout of release 2.0's sources at 8.0 ns, was read once more before its
layout was taken (H1 to H7). The plan of release 2.2, the low-power grade,
was reviewed as a plan (P1 to P6), and its specification section, measured
from release 2.1's power check, was read once more before the RTL changed
(L1 to L8). The plan of release 2.3, the spare field, was reviewed as a
plan (Q1 to Q5), and its specification section was read once more with the
layout scripts after a first trial placement (T1 to T8). The plan of
release 2.4, the BLANK_QUIET register by a metal-only fix, was reviewed as a
plan (M1 to M4), and its specification section was read once more, with the
interface page, the fix's connections and the first routed fix, before the
fix was signed off (U1 to U5). The plan of the verification work that
followed release 2.4 (release 1.1's reference netlist, release 2.4's open
bench cases, the argued mutant survivors) was reviewed as a plan (V1 to
V4), and its specification changes were read once more before any test of
the new gate rules was written (W1 to W14). One rule came after that
reading, for release 2.2's form of a survivor, and was read on its own
before its test (X1 to X8). Each finding below
names the failing case, its
severity, the change made to the specification and the bench run, assertion
or flow run that covers it. Bench runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reset is released in the middle of a long frame. The decoder starts
       outside a frame and reads the rest of the frame's lines as register
       writes, and a host packet is absorbed as a short line, so the
       configuration can never be changed.
     - serious
     - A packet is recognized by a reserved key in its first beat, has at most
       16 beats and ends with TLAST. Writes are staged and committed only at
       TLAST. Other beats between frames, and lines beyond FRAME_LINES, are
       dropped with a frame error.
     - ``config``, ``resets``
   * - R2
     - Line 100 ends with TLAST at beat 1,000. The infill pushes 2,000 pan
       pixels where the sharpener pops 2,048, so every later pixel of every
       later frame sits 48 columns off its coefficients.
     - serious
     - The pipeline is timed from line starts alone. Each line is a window of
       exactly 1,024 clocks that is filled, cut or dropped as needed, and
       the pan read address is re-based at each output row.
     - ``lines``
   * - R3
     - A start of frame 13 line periods after the last line lands before the
       last output row ends, and with no blanking the new statistics of tile
       row 0 overwrite row 3 before the solver has read it.
     - serious
     - The minimum vertical blanking is 12 line periods plus K after the last
       input window. An earlier start of frame is flagged and its frame is
       dropped, so the running frame completes with its own configuration.
     - ``blanking``
   * - R4
     - At a line period of 1,025, the sharpener's reads of a row spill into
       the next line on the other clock parity and meet the solver's accesses
       on the same macro. No fixed slot table works for every period.
     - serious
     - Statistics writes and sharpener reads take priority on each tile
       macro and never share one; a solver access waits at most one clock in
       a holding register. The pan delay gives writes priority and fetches
       reads one group ahead.
     - ``periods``; tile memory collision assertions
   * - R5
     - Output rows 0 and 1 take both coefficient rows from tile row 0, so
       both reads go to one macro at a full access a clock, plus the
       solver's share. The last two rows and the solver's replicated
       statistics rows do the same.
     - serious
     - Where both rows are the same, the word is read once and used twice.
     - ``edges``, ``workload``; tile memory collision assertions
   * - R6
     - The SRAM inputs' hold time is 1.05 ns at the slow corner. Against
       registers clocked with the macro, hold misses by about 0.7 ns on some
       960 pins, and the repair would take over 1,000 delay cells.
     - serious
     - Each SRAM clock is taken from the tree ahead of its driving registers,
       by at least 0.8 ns at the slow corner and 0.35 ns at the fast one,
       which also gives the read path that margin.
     - ``make clock-report`` (leads of at least 0.979 ns slow and 0.424 ns
       fast) and hold at both corners in the whole sign-off (runs 4 and 8)
   * - R7
     - Tile 0 of a row needs two new columns of products plus the window
       work, 38 multiplies against 32 lane slots with four lanes, and a
       bubble makes tile 511 late for the sharpener.
     - serious
     - The solver's schedule absorbs the row boundary: the last tile of a row
       needs no new column, and its spare slots (or an idle prologue slot at
       longer line periods) compute the next row's first column.
     - ``workload`` at SOLVER_LANES 4, 5 and 6 (``make bench-lanes``);
       coefficient ordering assertion
   * - R8
     - Both reset registers are scan flops. After a shift leaves them at 1,
       scan_mode falls with rst_n low and the bypass selects a released
       reset for one clock. Reset also needed a clock edge to assert.
     - minor
     - rst_n clears the reset registers asynchronously and they release
       through the clock. rst_n must be low across every change of
       scan_mode.
     - ``resets`` (clock stopped during reset, scan_mode toggled in reset)
   * - R9
     - At tile 0 the left neighbour word wraps to word 511 and reads the
       other edge of the stripe, and unreset window registers carry X into
       the solver's running sums.
     - minor
     - Edge replication by explicit selects at tiles 0 and 511 and at the
       frame's first and last rows; running sums are loaded at tile 0.
     - ``edges``; four-state simulation from X
   * - R10
     - The plan filled each block from its tile's four rows alone, so no site
       used a five-row window.
     - minor
     - Every colour site is filled from the 5x5 window centred on it. The
       statistics, written before the row below the tile exists, use their
       own four-row estimate of the lower sites, stated in the specification.
     - ``workload``, ``edges`` (bit-exact against the model)
   * - R11
     - Three slopes and three offsets at the widths implied by the plan need
       87 bits, and a second word per tile does not fit the slot.
     - minor
     - A 64-bit format of 11-bit slopes and 10-bit offsets, with its error
       stated in the specification.
     - every bench run (bit-exact against the model)
   * - R12
     - Every IHP flop has a reset pin and the macros have static pins, so over
       4,000 tie cells come on top of the logic estimate, before tree and hold
       buffers.
     - minor
     - Cells are counted apart from ties and buffers, and the outline is
       sized from the measured area at RTL freeze.
     - synthesis cell count (runs table)
   * - S1
     - All 24 data bits carry pixels, so a pixel pair can equal the packet
       key. Recognized inside a frame, a line would be taken as a packet and
       lost, or the tail of a line would write the shadow registers.
     - serious
     - A packet starts only between frames, on a beat after an idle clock or
       a TLAST beat. Inside a frame every beat is pixel data, and a TUSER
       beat is never part of a packet.
     - ``config`` (key as the first beat of a line and at beat 1,010)
   * - S2
     - FRAME_LINES is 2,000 but only 1,999 lines arrive. The sequencer waits
       for the last line forever, every later start of frame is too early,
       and only reset recovers.
     - serious
     - A LINE_PERIOD register. From each accepted start of frame the
       sequencer makes all FRAME_LINES + 12 line starts itself, and lines
       that do not arrive are filled and flagged.
     - ``blanking`` (a frame with one line missing, then a good frame),
       ``config`` (FRAME_LINES larger than the sensor frame)
   * - S3
     - With no line-start marker, extra beats of a long line cannot be told
       from the next line. Either reading shifts later lines after one
       error.
     - serious
     - A line after the first starts only at its expected clock, one line
       period after the previous one. Beats outside the 1,024-clock windows
       are dropped and flagged, whatever TLAST says.
     - ``lines`` (a 1,027-beat line at a period of 1,040)
   * - S4
     - Reset ends in the middle of a line, and the first beat taken is a
       pixel pair equal to the key, with the line's TLAST 5 beats later. The
       end of reset counted as a packet boundary, so the tail of the line
       wrote FRAME_LINES, LINE_PERIOD, BLACK_LEVEL and VAR_EPSILON.
     - serious
     - The end of reset is no packet boundary. The first beat taken after
       reset never starts a packet, and a sender leaves one idle clock
       before a key that follows reset.
     - ``resets`` (reset released mid-line with the key as the first beat
       taken; a packet on the first beat after a reset in blanking,
       refused, then taken after an idle clock)
   * - E1
     - The active COLOUR_OFF flop sits in the decoder near the west pins and
       the 72 gates in front of the colour bits at the east pins, about
       3.7 mm away. One net with 72 loads breaks the fanout limit of 8, and
       its wire loads the flop with about 0.85 pF against its 0.3 pF limit.
     - serious
     - A copy of the active bit is registered beside the output register
       (the active copy changes no earlier than two clocks after the last
       output beat of the previous frame). The long wire has a repeater
       every 600 um, and the copy drives two buffers that drive nine, each
       beside eight gates.
     - the ECO configuration's electrical and slack checks (run 12)
   * - E2
     - The tall run sends (0x05, 1) as an unknown address. Release 1.0
       rejects it, release 1.1 accepts it, and the following 260-line frame,
       the only one that reaches tile row 64, would check no colour.
     - serious
     - The interface page says that 0x05 leaves the unknown set in release
       1.1. The patched tall run uses 0x06, and (0x05, 2) and
       (0x05, 0x8000) are range cases.
     - ``tall`` and ``colour`` on the patched design
   * - E3
     - Accepting 0x05 changes the legality logic that feeds the commit of
       all 58 shadow bits and the configuration error, so released cells are
       removed and fail the frozen placement check unless listed, and the
       router moves neighbouring nets.
     - moderate
     - The removed cells are listed by name in the frozen table, which is
       generated from the ECO stage's own list, and the bounds come from a
       counted plan (specification, "Release 1.1 ECO").
     - the ECO configuration's frozen check and goals (run 12)
   * - E4
     - The views would ship the sky130 netlist of the release 1.0 RTL with
       the IHP netlist of release 1.1, and its colour cases would fail.
     - moderate
     - The release 1.1 sky130 reference is synthesized from the patched RTL,
       passes the patched bench and ships in the release 1.1 views. The port
       record gives both releases' counts.
     - ``make eco-bench-sky130`` in ``make signoff``
   * - E5
     - A mutant that resets the active COLOUR_OFF copy to 1 survives every
       case, because no row leaves after a reset before an accepted start of
       frame reloads the active copy from the shadow.
     - minor
     - The bench checks the shadow's reset (a frame after a reset without a
       packet has colour, also after a reset inside a colour-off frame), and
       the active copy's reset is argued unobservable in the testbench's
       README.
     - ``resets`` on the patched design
   * - E6
     - The bound on rerouted nets was taken from the 405 nets whose pins the
       ECO changes, but the sign-off counts every net whose wires differ:
       new, removed and rerouted ones. A trial ECO gave about 1,050.
     - moderate
     - The bound counts new, removed and changed nets, from the trial's
       figure with a margin, and the frozen table is generated and included
       in the configuration.
     - the ECO configuration's goals (run 12)
   * - E7
     - The hold round of release 1.0, run on the ECO's layout, padded 37
       narrow but passing endpoints on released paths and downsized an input
       port buffer, against the plan that no released cell changes.
     - moderate
     - The ECO has a hold stage of its own. Released cells are locked and
       don't-touch, and so are released nets whose pins the ECO did not
       change, so the repair can only add delay on the ECO's own nets (one
       buffer in the trial).
     - the ECO configuration's frozen and slack checks (run 12)
   * - E8
     - The plan said that each new flop joins the nearest chain, which could
       put three sequencer flops on one chain and leave chains of 632 and
       629.
     - minor
     - Each new flop joins the nearest chain among those that are shortest at
       that moment, so the chains end at 630 and 629. The plan now says so.
     - the floorplan check and the scan shift simulation on the ECO layout
   * - C1
     - The floorplan check held utilization to 53% within a point and took
       its slots and pin regions from release 1.0's boxes, so it failed
       every 2.0 floorplan.
     - moderate
     - The check reads slots, utilization, aspect, pin regions, die bound and
       chain balance per release (``--release``), with 1.0's as default.
       For 2.0 the die bound replaces the starting utilization.
     - the floorplan check on both layouts in ``make signoff``, and seen to
       fail on 2.0's floorplan read with 1.0's figures (run 16)
   * - C2
     - A density read at placement passes an arrangement that the plan
       rejects, because the placer spreads cells into channels and the
       other band.
     - moderate
     - Each floorplan is judged by planned load (measured unit areas over
       placeable area, against release 1.0's band S worked the same way)
       and at placement by each unit's share of cells inside its region
       (``scripts/region_load.py``).
     - the specification's section "Release 2.0: compact outline", and the
       region figures of each floorplan tried (run 16)
   * - C3
     - Band S can't keep both the line and the tile memories at 2.0's size,
       and the new crossings were not counted.
     - moderate
     - The tile memories, the solver and the sharpener move to band N; the
       specification counts the 292 nets that cross regions against the
       934 vertical tracks of the two channels.
     - global route with no overflow (run 16), and the crossing table
   * - C4
     - The 2.0 die bound would sit in an editable configuration.
     - moderate
     - The bound is 2.0's own goal in ``signoff/dmsc_compact.toml``; the
       locked limits keep release 1.0's bound. It is quoted in the release
       notes.
     - the release bars of 2.0 (run 17)
   * - C5
     - Locking ``tb/`` alone left release 1.1's bench open through its
       patches and the model.
     - moderate
     - The bench code, the model, the run list and the release 1.1 bench
       and model patches are locked together; nothing in them changed.
     - the lock check of all three configurations (run 17)
   * - C6
     - The plan's die example was over the bound, and its free-area density
       counted halos twice.
     - minor
     - Core 2,727.84 x 1,704.78 um, die 2,748.00 x 1,727.46 um (4,747,060
       um2), derived in the specification.
     - the floorplan check's die figure and the sign-off's die goal (run 17)
   * - C7
     - Release 1.0's feed points fall outside the 2.0 die.
     - minor
     - 2.0 has its own feed points, generated from its floorplan
       (``signoff/dmsc_compact_power.toml``, ``make compact-power-sources``),
       and ``make signoff`` compares them with a fresh copy.
     - the power-sources comparison in ``make signoff`` and the IR check of
       2.0 (run 17)
   * - C8
     - "Setup within 0.3 ns of 1.0's" would also reject a better floorplan.
     - minor
     - The bar is setup slack of at least +0.7 ns at slow at global route.
     - the global-route figures of each floorplan (run 16)
   * - C9
     - The judging left out the memory clock lead.
     - minor
     - The lead at both corners is read after the tree, and 2.0 aims at
       1.15 and 0.50 ns (1.05 and 0.45 in 1.0) for more margin after
       routing.
     - the tree stage's lead report (run 16) and the clock report on the
       routed layout (run 17)
   * - C10
     - The units' cell estimates were low.
     - minor
     - The regions' loads use the measured units of release 1.1's netlist.
     - the specification's load table
   * - D1
     - No budget for the paths that the new arrangement makes longer: tile0's
       read data to the solver, the pan delay output to the sharpener and
       the statistics writes to row A, 1 to 1.5 mm each. At 0.4 to 0.6 ns a
       buffered millimetre the first two land near the +0.7 ns bar.
     - major
     - The specification budgets the three flows ("Longer paths") and names
       them as the paths to read first at global route.
     - the global-route timing of each floorplan (run 16: +0.921 ns, worst
       endpoint a pan macro's ``A_MEN``)
   * - D2
     - "292 crossings in 934 tracks" assumed that both channels share the
       load. By the short way the channel between W and M carries about
       265 of its 467 tracks, and the mouths, full in release 1.0, were not
       counted.
     - moderate
     - The crossing table gives each flow its channel and each channel its
       share, and the mouths are read in the congestion map.
     - global route without overflow and the congestion report of each
       floorplan (run 16: tightest gcell 92%, no gcell over capacity)
   * - D3
     - The flows along band S (line macros across the whole width, pan1 to
       pan3 on a shared bus) were new and not counted.
     - moderate
     - The specification counts them against band S's Metal3 and Metal5
       tracks.
     - global route without overflow (run 16)
   * - D4
     - Band N in column W is 185 um high and faces tile0 and pan0, whose
       traffic leaves it eastward.
     - moderate
     - The specification counts that traffic against Metal3 in the band and
       Metal5 over both macros. The placement left that band sparse.
     - global route without overflow, and the placement picture (run 16)
   * - D5
     - The unit script put the 96 output data registers into the clock
       multiplexer, so region S carried 6,096 um2 that belong at the east
       pins, in both releases' figures.
     - moderate
     - The top level's output registers are a unit of their own (``top``),
       planned in region N and judged; both releases' loads were worked
       again.
     - ``scripts/region_load.py`` on both floorplans (run 16)
   * - D6
     - The lead margin of about 130 ps was an estimate from release 1.0's
       loss, the figure for ``A_MEN`` assumed a 0.90 ns lead, and the fast
       margin was not stated.
     - moderate
     - The specification marks the margin as an expectation, corrects the
       ``A_MEN`` budget to 7.57 ns at the aim, and the leads are measured
       at both corners after the tree and on the routed layout.
     - the clock report (run 16: 1.152 ns at slow, 0.515 ns at fast)
   * - D7
     - The crossing table left out the scan links and the clock tree, and
       16 of the 76 statistics nets are constant.
     - minor
     - Rows for scan and clock, and the constant bits noted.
     - the crossing table
   * - D8
     - Arithmetic: 224 um, not 183, over the least core height; 50 rows, not
       51, in band S; rows B and C 41.54 um apart once snapped; 330 Metal4
       tracks, not 331; the straps' via stacks take tracks too.
     - minor
     - Corrected.
     - the floorplan stage's own figures (run 16)
   * - D9
     - The regions' loads were worked by hand, and "88%" mixed methods.
     - minor
     - The load table is ``scripts/region_load.py``'s output on both
       floorplans, and the text compares like with like.
     - run 16
   * - D10
     - The 2.0 configuration named a feed-point file that did not exist, so
       CI's lock and design run on it would fail.
     - moderate
     - The file is generated from 2.0's floorplan and committed with the
       configuration, and ``make signoff`` compares it with a fresh copy.
     - CI and ``make signoff`` (run 17)
   * - D11
     - The macro script checked the requested band height, not the one
       snapped to the rows.
     - minor
     - It checks the snapped heights of both bands.
     - the floorplan stage (run 16)
   * - G1
     - A memory clock lead moves slack one for one between a 1024x64 read
       and the inputs of its macro, so for pan0 at 8.0 ns (read about -0.16
       ns, ``A_MEN`` about -0.37 ns, scaled from runs 10 and 16) no lead
       passes both.
     - critical
     - Measured before any RTL change: at 8.0 ns the sum of each 1024x64
       macro's worst read and worst input slack is +2.1 to +2.5 ns at
       sign-off, and every memory path passes (reads +0.95 ns, inputs +1.14
       ns). The scaled estimate came from run 10, whose read register was
       clocked much closer to its memory. No memory input gets a pin
       register, since no report shows an input path's logic as a cause;
       the lead is set per macro size from the measured reads, and
       ``scan_en`` still gates ``A_MEN``.
     - run 18 (the sign-off timer on release 2.0's sources at 8.0 ns, and
       the clock report's leads of release 2.1 at both corners); run 19
   * - G2
     - A stage in the infill or the colour product delays the statistics
       or the coefficient operand and moves K; the margin was put at 4
       clocks (3 at odd line periods).
     - high
     - The specification keeps a clock-by-clock ledger at line periods of
       1,024 and 1,025, measured on the bench at smaller K: the smallest K
       is 52 and 53, so the margin is 6 and 5 clocks; two clocks on the
       statistics side are free. Each possible stage has its cost and the
       statistics-side clocks it uses. No stage is built.
     - the specification's ledger; the ``lines`` and ``periods`` runs at
       K = 58 on release 2.1's RTL and netlists (run 19)
   * - G3
     - A register at a solver lane's input delays each of five dependent
       products.
     - high
     - No stage at a lane's input (3 clocks of margin by reading the op
       table, not built); the solver's RTL is unchanged.
     - the specification's ledger; the locked bench at K = 58 (run 19)
   * - G4
     - Lanes synthesized for speed put the sign-off's equivalence proof at
       risk.
     - medium
     - The sign-off's equivalence and RTL checks ran on the first 8.0 ns
       netlist and on its placed netlist before any detailed route of
       release 2.1's layout and passed; see H1 for what the RTL check left
       to random cycles.
     - run 18
   * - H1
     - The section said the RTL check proved the netlists; it proved 17,521
       of 18,067 compare points and left 546 (209 on lane registers) to
       20,000 random cycles, where release 2.0 left 277 (172).
     - high
     - The section says what each check did. The project's own
       equivalence proof (``make equiv``) proved the placed netlist equal
       to the RTL in full, lanes included, so the lanes keep their 8.0 ns
       structure.
     - run 18 (``make equiv`` on the placed netlist)
   * - H2
     - Global-route slack overstated sign-off by up to 1.3 ns on single
       memory inputs and 0.44 ns on a scan input path, so a memory input at
       +0.3 ns at global route could miss at sign-off; scan and reset
       inputs' 2.47 ns was not in the budgets.
     - medium
     - The section shows the per-endpoint differences and the 2.47 ns
       budget. Each layout is still judged at global route by the issue's
       bars, and the taken layout's timing is read again by the sign-off
       timer before it is taken.
     - run 18 (global route and sign-off of the same layouts)
   * - H3
     - The fast aim binds, so a slow aim 0.1 ns higher hardly moved the
       1024x64 leads; slow leads came out up to 0.34 ns over the aim; input
       paths see up to 1.85 ns, not 1.6; a 512x64 fast aim of 0.40 ns
       left little over the 0.35 ns limit.
     - medium
     - The section says the aims are floors, gives the leads measured after
       the tree and the input budget at 1.85 ns. Fast aims 0.05 ns higher
       were tried and left one gcell edge a track over at global route, so
       the lower ones stay; the routed 512x64 fast lead measures 0.49 to
       0.53 ns.
     - run 18 (the trials' trees), clock report of run 19
   * - H4
     - The stage rules allowed an infill stage, a late statistics write and
       a read-word stage together, which put the statistics write of column
       0 after its read (the bench fails).
     - medium
     - The cost table has a column of statistics-side clocks, two in all.
     - the specification's ledger (the bench run of the combination)
   * - H5
     - The 8.0 ns claim rested on a run of the slack and clock checks only;
       that layout had 9 pins over the slew limit.
     - medium
     - Release 2.1's own layout has the whole sign-off.
     - runs 18 and 19 (whole sign-off of release 2.1)
   * - H6
     - "Latency K" and the ledger disagree, the holding register's wait at
       1,025 was counted as 0 without the reason, and the line schedule
       ended the solver's row a line time early.
     - low
     - "Latency K" points to the ledger, which says why the wait costs no
       clock; the line schedule gives the solver 4T+7 to 4T+11.
     - the specification
   * - H7
     - Rows of the class table mixed paths of different classes, and a
       figure came from a pass whose logs were replaced.
     - low
     - The table is one classifier's output on each stage of the same run;
       the replaced pass is named as such.
     - run 18
   * - P1
     - The power check weights each macro's Liberty states of ``A_MEN``,
       ``A_WEN`` and ``A_REN`` by independent pin duties, so qualifying
       ``A_WEN`` and ``A_REN`` by the request would cut the check's macro
       figure from about 26.8 to 11.4 mW while saving about 0.4 mW.
     - critical
     - The wrappers keep release 2.1's encoding; only ``A_MEN`` is per
       macro. Every memory measure is estimated and reported in the check's
       model and as counted accesses times the Liberty energies
       (``scripts/power_table.py``, ``make access-count``).
     - the specification's tables; the 2.1 against 2.2 power record (run 20)
   * - P2
     - The plan's access rates were not the workload's, so measure 1's
       saving was overstated, and at a 1,024-clock line period the last
       write of a line falls on the next line start.
     - high
     - Savings come from accesses counted on the bench's workload (2.956 a
       clock; measure 1 removes 0.427). The write select is a register
       loaded on the line-start edge, as ``line_phase`` is.
     - the specification's tables; the ``workload`` run (line period
       1,024) and the ``periods`` run (1,025 and up) on 2.2's RTL and
       netlists
   * - P3
     - "Memory enables elsewhere" had nothing to remove.
     - high
     - Measure 2 is the read skip of whole slots, derived from the line
       schedule: line times 4T+1 and 4T+2 read one macro, 8,192 reads a
       16-line frame, 24,576 over the workload (counted).
     - the access count of 2.2's workload run; the locked bench
   * - P4
     - Measure 3 named groups that are already gated, and the planned
       measures fell short of the target.
     - high
     - The specification lists the 2,318 registers clocked on every edge by
       group with their clock-pin power, and the measures' sum (11.5 mW in
       the check) before any was built.
     - the specification's tables; the power check of 2.2's routed layout
   * - P5
     - A gate on ``m_axis_tdata`` closed in reset fails the locked bench's
       resets run.
     - medium
     - ``m_axis_tdata`` stays ungated in release 2.2 (at most 0.19 mW to
       gain).
     - the ``resets`` run on 2.2's RTL and netlists
   * - P6
     - A gate or enable left open is invisible at the ports, so the
       sign-off's mutant check can't kill it.
     - medium
     - Each survivor gets a unit-bench assertion that is seen to fail on
       it, or a proof, in the bench's survivor table; the pan delay and the
       tile memory got unit benches with per-macro access counts and a
       capture-gate assertion before any gate went into them.
     - the mutant check on 2.2's RTL; the unit benches; ``tb/README.rst``
   * - L1
     - The line buffer's selects have no test that sees them: a read select
       stuck at all three macros or a write select enabling all three (an
       empty mask on the extra ones) changes no port and costs 2.1 or 3.2
       mW.
     - medium
     - The infill's unit bench counts each line macro's reads and writes per
       frame against the schedule (line0 6,144 and 4,096, line1 4,096 and
       4,096, line2 6,144 and 4,096 a 16-line frame) and checks the line
       wrappers' capture gate.
     - the infill unit bench and its survivor entries
   * - L2
     - The 637 read capture registers move a gate deeper in the tree, so
       the paths that start at them could lose slack, unbudgeted.
     - medium
     - The layout is judged on their clock arrival and on the slack of the
       classes they feed, against release 2.1's, at global route. The
       classes that start at them kept their slack; the layout that missed
       the memory leads did so through the tree's root, not the gates, and
       was mended by placing the clock multiplexer.
     - run 20 (the classes at global route, the clock report of each
       routed layout)
   * - L3
     - With whole slots each bit of the incoming row reaches two or three
       line macros, which costs wire power and tracks at band S.
     - low
     - The estimate counts about 0.2 mW for it; the congestion map at band
       S is read.
     - run 20
   * - L4
     - The section said the register measures alone reach the target; after
       their costs they fall about 0.2 mW short.
     - low
     - The section says at least one line buffer measure is needed.
     - the specification
   * - L5
     - The read capture registers' load rates were given as 2 to 27%.
     - low
     - 5.3 to 28.5% in release 2.1, 5.3 to 26.7% after the read skip.
     - the specification
   * - L6
     - The read skip's exceptions for line time 3 and the bottom line time
       can never apply, since frames are whole tile rows, so that logic
       would be untestable.
     - low
     - The read select is a function of the line phase alone, and the
       section says why the two line times read every macro.
     - the ``edges`` and ``tall`` runs on 2.2's RTL
   * - L7
     - The reason given for building no operand isolation rested on a
       per-unit logic figure that the flat netlist can't give.
     - low
     - The section names the infill's site inputs as a measure held back
       and says why the table can't size it.
     - the specification
   * - L8
     - The interface page gave only the 9.8 ns clock, and said nothing is
       read from a memory in a new frame before it is written, while line
       time 3 reads row -1 and drops it.
     - low
     - The page gives 8.0 ns from release 2.1 on, and says that no value
       read before it is written reaches an output.
     - the interface page
   * - Q1
     - Spare flops are scan flops, so the stitch would chain them, or, left
       out, the floorplan and scan-shift checks would fail on scan flops in
       no chain and gates with no test enable from ``scan_en``.
     - high
     - The stitch and both checks leave out unused spares by the release's
       name prefix, empty for releases 1.0 to 2.2; the reach check proves
       every spare off every chain.
     - run 23 (floorplan check with and without the prefix, scan shift, the
       reach check)
   * - Q2
     - Two ties a cluster would drive about 24 inputs each, over the fanout
       limit of 8, and the flow's tie repair skips kept ties.
     - high
     - One tie for every eight inputs of a level, each beside its loads
       (7 and 11 a cluster); the reach check checks the fanout.
     - the sign-off's electrical check; the reach check
   * - Q3
     - Clusters on the grid would stand where 2.1's and 2.2's routes came
       within a track of overflow.
     - medium
     - Keep-out zones from 2.2's gcell usage and the known spots; the
       trials' overflows added the infill's and the solver's tightest areas,
       the M-E channel's mouths and Metal2 below tile1, and two settings.
     - run 23 (the global route of each trial)
   * - Q4
     - Scheduling by the sign-off process alone would start six sign-offs
       and run out of memory in DRC.
     - medium
     - ``make signoff`` books each sign-off at its recorded peak of the whole
       process tree and starts one only within 40 GB.
     - ``scripts/signoff_queue.py``; ``runs/signoff_memory.csv``
   * - Q5
     - A cluster of two flops behind one gate can't hold a new flag.
     - medium
     - A large mix with four flops and four mux2 near the sequencer; the
       reach check needs the flag in one cluster.
     - the reach check
   * - T1
     - The flag example did not work: address 0x06 is rejected by the
       decoder's default, no legality net can be reused, a hold loop can't
       clear the written bit, and a one-write packet was lost at the commit.
     - high
     - FLAG_X takes any value and drives ``write_legal`` again; the written
       bit is two nor2; the shadow picks ``write_value`` when the TLAST beat
       is the write. The recount fits a large cluster exactly.
     - the specification; ``scripts/spare_field.py``
   * - T2
     - A used spare flop stays in reset (RESET_B on a tielo), and the reset
       and ``scan_en`` nets near many clusters are full.
     - high
     - The flag's flops take the reset through the cluster's buf_4, a copy
       takes a tiehi; the reach check needs room on a reset net (large
       clusters) and a ``scan_en`` net (every cluster) within 300 um.
     - the reach check, seen to fail with every reset net full
   * - T3
     - The 30 um margin did not exist: the plan measured reach to a box
       larger than a cluster, and 2.3's placement moved registers up to
       300 um, so seven fell out of reach.
     - high
     - Reach is measured to the cluster's own rows; the plan aims at 100 um
       and counts the registers' places in earlier trials too.
     - run 23 (the reach check on each trial and the final layout)
   * - T4
     - A copy loaded at the start of frame lags a frame and needs two long
       wires.
     - medium
     - The copy loads on every clock, with no mux2.
     - the specification
   * - T5
     - Four used flops hopped into one chain unbalance the chains, and the
       checks would end a chain at a used spare.
     - medium
     - One flop a chain, shortest first; the checks leave out only spares
       whose scan enable is still tied.
     - ``scripts/check_floorplan.py``, ``scripts/scan_shift.py``
   * - T6
     - Gates hung on the root pulled branches across the die (7,500 um of
       clock wire, 34 ps of skew), so the power estimate was low.
     - medium
     - The estimate counts the tree's extra wire (0.43 mW in all, over the
       0.3 mW target). Hanging each gate on a leaf after the tree was tried
       and dropped: leaves behind functional gates would gate a used
       spare's clock, and ungated leaves lie up to 670 um away, which broke
       the clock slew limit.
     - run 23 (clock report and power check of the routed layout)
   * - T7
     - The large mix's tie counts, length and area were misstated.
     - low
     - 7 tielo and 4 tiehi, 180.0 um and 680 um2.
     - the specification
   * - T8
     - 2.2's DEF was not in the release checksums, and ``make signoff`` did
       not sign off 2.3.
     - low
     - Both added.
     - ``flow/releases.sha256``; the Makefile
   * - M1
     - Release 2.3's chains are 631 and 632 flops long, and the floorplan
       check allows a spread of one flop, so the four used flops would have
       to join four chains, two of them in the east half, a hop of about
       2.4 mm from the decoder's large clusters.
     - high
     - The used flops join the chain that passes their cluster (chain 0,
       between ``u_seq.follows_boundary`` and ``u_seq.beat_data[4]``), and
       release 2.4's floorplan check leaves the hopped flops out of the
       chains' spread.
     - the scan-shift check and the floorplan check on 2.4's layout, the
       sign-off's electrical check (run 26)
   * - M2
     - The staged bit has no reset in the RTL, as in release 1.1's patch. A
       spare flop on the reset net would reset where the reference does not,
       and equiv and rtl would fail on it.
     - medium
     - Each used flop takes its RTL register's reset: the staged bit's
       RESET_B goes to c43's tiehi, the other three to reset nets.
     - the early equiv and rtl checks on the fix's netlist before routing
       (run 26)
   * - M3
     - With BLANK_QUIET at 1, a start of frame whose TUSER is lost, or the
       extra lines of an over-long frame, would be dropped with no pulse, so
       the mask would hide the faults the error counter is for.
     - medium
     - The first beat after an idle clock or TLAST still gives a frame
       error, so each such line gives one pulse.
     - ``quiet`` (lost start of frame, 18 lines at FRAME_LINES 16)
   * - M4
     - The bench of release 1.1 uses 0x06 as its unknown address in the
       colour and tall runs. From 2.4 those packets are accepted, so their
       rejection checks would lapse with regenerated expectations still
       passing.
     - medium
     - The bench patch moves the unknown address to 0x07 in both runs and in
       the case table.
     - ``colour``, ``tall`` (one configuration error for each unknown-address
       packet)
   * - U1
     - Release 2.4's own checks called a reach-check target that did not
       exist, so none of them could run, the only check of the used
       spares' scan, reset, gate and tie connections among them.
     - medium
     - ``metal-spare-check`` runs the reach check with ``--after-fix``; it was
       seen to fail with a used flop's scan enable on a tie, with the cluster
       gate shut again and with an unused spare's input on a rail.
     - ``make metal-own-checks`` (run 26)
   * - U2
     - The section's timing covered functional mode only, with no record of
       the run; the scan hops cross clock branches, and the capacitance
       columns looked like two extractions.
     - medium
     - Run 26 records the sign-off's timing of both modes at both corners,
       recovery and removal included; the net table names its mode and how
       its capacitance is taken.
     - run 26
   * - U3
     - With the active bit at 1, the beats after a rejected packet give no
       pulse, while "Configuration packets" said each gives a frame error.
     - low
     - That sentence defers to the BLANK_QUIET rules, and the error table
       says "while the active BLANK_QUIET is 1".
     - ``quiet`` (tails of a cut and a rejected packet with the bit 0 and 1)
   * - U4
     - The reason given for the uneven chains (a 2.4 mm hop) did not match
       the layout, the check allowed a spread of five flops where four were
       meant, and release 2.3's one-flop rule was not amended.
     - low
     - The section gives the measured distances and the cost (three shift
       clocks a pattern); the floorplan check leaves the hopped flops out of
       the spread and requires exactly four.
     - the floorplan check on 2.4's layout, seen to fail with three hopped
       flops declared and without the option
   * - U5
     - ``flow/metal_fix.tcl`` removed the wire of a net that lost a pin
       before reading its top layer, so such a net reaching Metal5 would be
       routed again lower and change a mask the fix claims to keep.
     - low
     - The layer range is read before any wire is removed, and the stage
       stops if a net to be routed again reaches above Metal4.
     - the frozen check's ``layers`` (run 26)
   * - V1
     - A failing new bench case would stop ``make signoff`` and leave release 2.4
       silently no longer signed off.
     - high
     - The cases ran on 2.4's RTL outside the patches first and were judged against
       the interface page, with the model's pulses stated. A real miss would
       get pending rows and an own-check row. None was found. The cases found
       one error of the reference model, fixed in release 2.4's model patch.
     - ``boundary``, ``blank_quiet`` on 2.4's RTL; ``make signoff`` over seven
       releases (run 30)
   * - V2
     - An unproven reference for release 1.1 would give a false pass, and overwriting
       ``build/eco1/synth/dmsc.v`` would break release 2.0.
     - high
     - The composed reference has its own path and the sign-off reads it only from a
       copy written after the cone comparison and the proof have passed.
     - ``make eco-reference-proved``; the proof refuted with ``packet_bad`` left out;
       1.1's sign-off (run 28)
   * - V3
     - Activity checks copied from the RTL would pass by construction.
     - medium
     - The gate rules went into the specification first and were read (W1 to W14)
       before any test of them. Seed 1 number 94 and seed 2 number 9 get a
       proof, an edge assertion or their listed reason.
     - each new check seen to fail on its mutant on every release's RTL where it
       recurs (``tb/README.rst``)
   * - V4
     - Release 2.4's DEF was not in the release checksums.
     - medium
     - It went in first, with run 26's hash, and ``make release-checks`` rebuilds and
       compares it.
     - the release checks failing once on an edited DEF (run 28)
   * - W1
     - The specification did not say when a row's first column read comes, so a bench
       could place the slots only from the solver's own read enable.
     - medium
     - A frame's first row reads in clock 12 of its line time, every later row at the
       first phase-0 clock from its clock 12 on (12, or 12 and 16 in turn at an
       odd line period). "Line schedule" and "Latency K" refer to it.
     - the solver bench's gate checks at 1,024 and 1,031
   * - W2
     - The gates and the row register order were not named.
     - medium
     - A table of the solver's gate instances, the row order, and the infill sites'
       gate names.
     - the bench checks, which use those names
   * - W3
     - Seed 1 number 94 removes only free edges, so no bench check of the rules can
       catch it.
     - medium
     - It is settled by a proof or stays argued with its reason (``tb/README.rst``).
     - ``tb/README.rst``, "Mutant survivors"
   * - W4
     - The first shut edge after a reset was not defined for the solver.
     - medium
     - The edge that ends the clock of the reset starts the idle stretch, and a row
       cut by the reset has no required edge left.
     - the solver bench's reset case (``lanes6_period1031_reset``)
   * - W5
     - Rules and reasons were stated more than once, and the infill gave a wrong
       reason for its shut edges.
     - low
     - Required, shut and free are defined once, the shut edges as a power rule. The
       five-lane column left the table of empty phases.
     - reading
   * - W6
     - The offset quotient holds a bias of 4,608 that the text left out.
     - low
     - Stated, with OF as its ninth less 512.
     - reading
   * - W7
     - After a wait, the column products of clock 3 take the word from the port, not
       from the row register.
     - low
     - Corrected.
     - reading
   * - W8
     - The line period at which the solver first idles between rows was not given.
     - low
     - No gap up to 1,033, idle between rows from 1,034.
     - reading
   * - W9
     - Step 1 of "Release 1.1 ECO" still said the lane 0 item stays open with ``make
       eco-prove`` standing in.
     - medium
     - Step 1 points to the reference netlist, and ``make eco-prove`` stays as a
       project check.
     - reading
   * - W10
     - The make comment counted 59 shadow bits and four new sequencer flops, 138
       registers against the table's 137.
     - low
     - The comment is corrected, and the section gives the total (132 changed, 5 new)
       and the comparison's expected counts.
     - ``cone_compare.txt`` of run 28 (u_seq 60 changed and 12 new pins, top 72 and 3)
   * - W11
     - The reference did not depend on its own make file, so a changed register list
       would not rebuild it; a sign-off run by hand reads whatever proved copy
       exists.
     - low
     - The reference rule depends on ``eco/eco.mk``, and a rebuilt reference removes
       the proved copy. The by-hand case is a listed weakness.
     - ``make eco-reference-proved``
   * - W12
     - "Proved equal" said more than the proof shows.
     - low
     - The section states the proof's scope: ``scan_en`` at 0, ``scan_out`` out, an
       unknown of the RTL free, no pairing by name, no glitch check.
     - reading
   * - W13
     - After a reset the site gates stay shut until clock 5 of the next line time in
       which the site runs, not until its line start.
     - low
     - Corrected.
     - the infill bench's gate checks
   * - W14
     - Style: a long subsection, colon chains in the register table.
     - low
     - The table's colons went, and the repeated rules were cut.
     - reading
   * - X1
     - Most edges that the first text called required are not needed: the
       window does not read in line times 0 and 1, and in line times
       that make all-pan rows no site runs and the pass-through reads
       only row n-2. A design that passes only the needed edges passes
       the bench.
     - medium
     - The edges are required in line times 3 to H-1 with n mod 4 = 0 or 3 and
       free in the other line times 0 to H-1.
     - the infill bench's incoming word check
   * - X2
     - The text said the buffer's write reads the register; the write data
       comes from the two beat registers, on the same edge.
     - medium
     - Removed.
     - reading
   * - X3
     - The edge of word 511 at a line period of 1,024 ends clock 0 of the next
       line time, also after the last row, which the stated reason
       seemed to shut.
     - low
     - Stated.
     - the check at a line period of 1,024
   * - X4
     - In line time H+1 the window does load the register's stale word, into an
       all-pan row.
     - low
     - The reason is now that the newest row reaches no output there.
     - reading
   * - X5
     - The reset boundary was missing.
     - low
     - The gate shuts from the edge that ends the clock of the reset, and a cut
       line has no edge left.
     - reading
   * - X6
     - "In functional mode" was missing, while ``scan_en`` opens every gate.
     - low
     - Added.
     - the ``scan1024`` case
   * - X7
     - "Between frames" is a term of the ports, three clocks ahead of the
       infill.
     - low
     - The text names line times instead.
     - reading
   * - X8
     - The clock of the load could not be derived, since the text did not say
       when the word is read.
     - low
     - The hold interval (clocks 2w+3 and 2w+4) and its readers are stated, and
       the load edge follows from it.
     - reading
