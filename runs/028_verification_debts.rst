Runs 28 to 30: the verification debts of the released designs
=============================================================

No layout changed in these runs. Run 28 is the work in the working tree of
commits d862a6c to c745c0e: release 2.4's DEF in the release checksums,
release 1.1's reference netlist, its proof and its whole sign-off, release
2.4's open bench cases, the reach check that reads the fix's plan, and the
tests of the argued mutant survivors. Run 29 is release 1.1's release bars.
Run 30 is ``make signoff`` over the seven releases from a clean checkout of
131cad1.

Before and after
----------------

=====================================  ===============================  ===============================
item                                   before (run 27)                  after
=====================================  ===============================  ===============================
release 1.1                            SIGNOFF OPEN, equiv 6 of 5,037   SIGNOFF PASS, equiv 6 of 6
                                       registers undecided              items (run 28), release bars
                                                                        PASS (run 29)
release 2.4's top-level bench          10 runs                          11 runs, ``boundary`` added
release 2.4's sequencer unit bench     no BLANK_QUIET scenario          ``blank_quiet`` (196,160
                                                                        clocks), 11 scenarios pass
release 2.4's DEF in the checksums     compared by hand                 ``make release-checks``
after-fix reach check                  any connected spare is "used"    exactly the plan's 21 cells
argued survivors                       8, and bit 11 at the top level   bit 11 caught at the top level;
                                                                        all but one caught by a unit
                                                                        bench, seed 1 number 94 argued
=====================================  ===============================  ===============================

Release checksums
-----------------

``flow/releases.sha256`` now holds release 2.4's final DEF with run 26's
hash (6c521357...), and ``make release-checks`` rebuilds it with the others.
In the working tree every layout rebuilt and compared OK (4 min 21 s). With
one byte added to the DIEAREA line of release 2.4's DEF, the same target
failed::

    build/spare/pnr/final.def: OK
    build/metal/pnr/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

Release 1.1's reference netlist
-------------------------------

``make eco-reference`` kept release 1.0's synthesized netlist (35,693 cells)
and took from the flat synthesis of the patched RTL only the cones of the
137 registers of the specification's list::

    reference_netlist: base 35693 cells, 264 removed, 369 added (5 new registers, 364 gates), output 35798 cells
    reference_netlist: 132 changed registers, 132 rewired, 54 cone nets of the resynthesis found among the base gates, 264 wires dropped, 369 wires added

The cone comparison found every other cone release 1.0's gate for gate
(u_infill 4,299, u_pan_delay 3,340, u_solver 4,698 and the rest the same;
u_seq 60 changed and 12 new pins, the top 72 changed and 3 new pins). The
proof against release 1.1's RTL, with release 1.0's synthesis stages as
guidance, took 43 s and ended with the equivalence checker's verdict
"equivalent", registers free (not paired by name) and ``scan_en`` held at 0
(the log lines are in ``tools/logs/run28_reference_proof.txt``).

With ``u_seq.packet_bad`` left out of the list, the reference was written
and the cone comparison still passed, as the specification says it must,
and the proof failed: the checker found a difference at ``stat_err[2]`` and
gave "not equivalent" (exit 1).

On the proved copy, release 1.1's whole sign-off of its unchanged layout
(the DEF of run 14, checksum OK) passed in 30 minutes::

    PASS  equiv        6 of 6 items passed, 151 s
            note: nothing fails under the pending row dmsc_eco1:equiv:registers in signoff 1.6d: remove the row if its fault is mended
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The equivalence items read 5,037 of 5,037 registers' next states, clocks
and resets, 102 of 102 outputs and 2,854 of 2,854 macro inputs. Its
figures equal run 14's (setup +1.298 ns, hold +0.119 ns, 50.75 mW) except
``synth_cells``, 35,788 for the reference against 35,358 for the flat
synthesis, within the record check's 2%; ``runs/signoff.csv`` keeps run
12's rows for release 1.1. The ``tool:`` row left ``signoff/pending``, which
held nothing else and was removed. Run 29, ``signoff run
signoff/dmsc_eco1.toml --release``, gave SIGNOFF PASS with nothing open (17
minutes).

The method differs from the three earlier attempts in what it changes.
Those resynthesized the whole patched RTL in three ways, and each drew lane
0's unchanged multiplier anew, so the sign-off's proof still compared two
forms of one multiplier. The reference keeps release 1.0's gates there, so
lane 0 is the same logic on both sides, and the project's proof of the
reference against the RTL is what makes the sign-off's verdict true.

Release 2.4's bench cases
-------------------------

The four open cases were written from the interface page ("Registers",
"Configuration packets" and "Errors") and run on 2.4's RTL outside the
patches first. None failed on the RTL. One showed an error of the reference
model: the interface page rejects a packet at TLAST when any of its writes
names a value outside the register's range, and the RTL does (it gathers
``packet_bad`` over the packet), but the model kept only the last write to
each address and judged legality at TLAST. The sequencer unit scenario's
random packets (key, 0x03 = 16,752, 0x03 = 0 with TLAST; and key, 0x05 =
0x2594, 0x05 = 1) gave a configuration error on the RTL three clocks after
TLAST, where the model expected none. Release 2.4's model patch now keeps a
legal flag for each packet, with the model test
``test_illegal_write_overwritten``, which fails on the old model. None of
the ten earlier runs' cases changed. The committed model of releases 1.0 to
2.3 is locked and keeps the error; no run of their benches holds such a
packet.

The top-level run ``boundary`` (57,550 clocks, 2 frames) covers, with the
active bit at 1, the beats after a last window without TLAST, a packet
rejected at an idle clock and the beat and packet after it, and a key beat
inside two embedded lines. Its pulses were worked out from the page by hand
and equal the model's. The sequencer unit scenario ``blank_quiet`` (196,160
clocks) takes the bit through staging, quiet and loud frames, rejections at
an idle clock, at TLAST and at beat 16, a key in mid-line, a clear in
blanking and a reset, then four random frames.

Five planted faults of the patched sequencer (``tests/quiet_faults/``)
each pass every earlier run and fail the new case alone (``make
metal-quiet-faults``): the last window clock counted as a boundary, an idle
clock that rejects a packet not counted as one, a key anywhere opening a
packet while quiet, a key beat flagged while quiet (these four fail
``boundary`` and no other run), and the staged write of 0x06 kept past the
next key (``blank_quiet`` only, of the unit scenarios). The target was seen
to fail on a patch that changes only a comment.

``make metal-bench`` passed all 11 runs, ``make metal-unit-seq`` all 11
scenarios, ``make metal-bench-sky130`` all 11 runs on the sky130 netlist at
K = 58, and ``signoff run signoff/dmsc_metal.toml --only bench`` gave
``PASS bench 14 of 14 items``.

Reach check after the fix
-------------------------

``scripts/spare_check.py --after-fix`` now needs ``--plan``, reads the spare
cells of the plan's ``metal_fix`` list and fails on a connected spare that
the plan does not name, on a named one that is unused and on a named one
that the layout lacks. On release 2.4's DEF it passed with the plan's 21
cells. On a copy with ``spare_c43_nand2_1_3`` A moved from its tiehi to
``bq_address``::

    FAIL plan: spare_c43_nand2_1_3 is connected, but the plan does not name it
    spare check: FAIL, 1 failures; 22 used; registers that lost reach: decode 0, flag 0, flag_copy 0, gating 0, buffer 0

Mutant survivors
----------------

The eight argued survivors, the top-level miss of line-count bit 11 and
the sharpener's scan case were taken one by one. The gate rules of the
solver and of the infill sites went into the specification first, from the
function, and were read (review W1 to W14) before any test of them was
written. The rule of the infill's incoming word gate came later and had its
own reading (X1 to X8). Each new check was run on the unmutated sources of
every release where the mutant recurs and on the mutated copy:

===============================  ================================================  ====================================================
survivor                         check                                             first message on the mutant
===============================  ================================================  ====================================================
seed 1 number 12                 tile memory bench, macro pins against the         ``u_tile0 pins A_MEN 1 A_WEN 1 A_REN 1 with request
                                 wrappers' encoding                                1 write 1 scan_en 0`` (5,120 clocks)
seed 1 number 15                 solver bench, gate edges (4, 5 and 6 lanes)       ``gate check: lane 1 stage 1 passed a shut edge``
seed 3 numbers 94 and 98         solver bench, gate edges (lane 4 from 5 lanes)    ``gate check: lane 4 stage 1 passed a shut edge``
                                                                                   (lane 1 for number 98)
seed 2 number 9                  solver bench, edge rule                           ``gate check: phase 2 gated clock rose with clk_pix
                                                                                   low``
seed 3 number 16                 infill bench, site gate edges                     ``site gate u_main_site.u_result_gate passed a shut
                                                                                   edge``
seed 2 number 99 (1.0 to 2.1)    infill bench, access schedule                     ``extra access: u_line0 write, 512 clocks in frame 0
                                                                                   line time 16``
seed 2 number 99 (2.2 to 2.4)    infill bench, incoming word gate edges            ``incoming word gate passed a shut edge: 512 edges
                                                                                   in frame 0 line time 17, clocks 0 to 1022``
bit 11 at the top level          top-level bench on one 2,040-line frame           ``MISMATCH clock 2097237 row 2036 beat 0``
seed 1 number 94                 none; a proof gave no answer                      (argued)
===============================  ================================================  ====================================================

The incoming word targets of releases 2.2 and 2.4 took 17.5 s together,
and on those sources the new check is the only one that sees the mutant
(six messages, line times 16 to 18 and 24 to 26). On releases 1.0 to 2.1
the access check and the new check both report it. The infill bench's
self-test passed its 18 runs, among them a design that shuts every free
edge of the incoming word gate, which must pass.

The tile memory target takes 0.5 s a run and the five releases 58 s; the
solver targets about 55 s each and the infill ones 10 s, 28 targets over
the releases in 20 minutes (``make mutant-gates-releases``). The top-level
target has the model write a case of 2,101,397 clocks (about 55 s, 880 MB
of memory, 76 MB on disk), and each bench run takes about 50 s, 5 minutes
27 s for the five releases at ``-j 3`` (``make mutant-tops-releases``).
The mutated line of bit 11 is 326 in releases 1.1 to 2.3 and 342 in
release 2.4; the main site's instance moved to line 340 in release 2.2.

The solver bench's gate check classes each edge from its frame table and
the specification's tables alone, never from the solver's enables, and a
planted grid shift (``+gate_grid=1``) fails it. On the RTL it passes in all
nine cases, every required edge open and no shut edge passed. Seed 1
number 94 shuts only edges that the specification leaves free (at 4 lanes
and a line period of 1,030, 166 more than the RTL and no required one), so
no check of the rules can catch it. A search on two solver copies from a
reset of two clocks, with the read and write ports compared and the clock
gates modelled by a model clock (5,126 registers, about 65,000 AND gates),
refuted a copy with a visible fault but gave no answer on the mutant in two
tries (signal correspondence then PDR to 960 s, PDR alone undecided at
frame 45 after 880 s). It stays argued.

The sharpener's scan case has its own self-test (``make
unit-sharpen-scan``): unchanged it passes, with ``u_blend_gate``'s test
enable tied low (no beat changes) it fails with ``gated clock of
u_blend_gate did not rise with scan_en high``, and with one expected bit
flipped with a beat mismatch. It passes on release 2.2's and 2.4's sources
(95 s).

Whole sign-off from a clean checkout
------------------------------------

Run 30 took a clean checkout of commit 131cad1, with ``build/`` a link to
an empty folder, and ran ``make signoff`` unattended (133 minutes, exit 0).
Every layout rebuilt as signed off, release 2.4's now among the checksums::

    build/pnr/final.def: OK
    build/eco1/pnr/final.def: OK
    build/compact/pnr/final.def: OK
    build/fast/pnr/final.def: OK
    build/lowpower/pnr/final.def: OK
    build/spare/pnr/final.def: OK
    build/metal/pnr/final.def: OK

The own checks passed on all seven layouts, release 2.4's reach check with
the plan's 21 cells. ``make eco-reference-choice`` built release 1.1's
reference, compared its cones and proved it (verdict "equivalent"), so the
queue gave release 1.1 no fallback. The sign-offs::

    Sign-offs at -j 4 within 40 GB, 1:31:46 in all: at most 38.4 GB in use at once, 9.7 GB of the machine left at least.
    release  configuration  verdict       exit  peak GB  booked GB
    2.2      dmsc_lowpower  SIGNOFF PASS  0     11.8     11.6
    2.3      dmsc_spare     SIGNOFF PASS  0     12.7     11.5
    2.4      dmsc_metal     SIGNOFF PASS  0     12.6     12.9
    1.0      dmsc           SIGNOFF PASS  0     13.0     13.3
    1.1      dmsc_eco1      SIGNOFF PASS  0     13.9     13.4
    2.0      dmsc_compact   SIGNOFF PASS  0     11.8     10.9
    2.1      dmsc_fast      SIGNOFF PASS  0     11.9     11.5

Release 2.4's sign-off ran its extended bench on its unchanged layout
(``PASS bench 14 of 14 items``, power 51.459 mW as in run 26), and release
1.1's passed with ``PASS equiv 6 of 6 items``. Every record check passed
(16 of 16). For the first time ``make signoff`` exits 0: all seven releases
are signed off. The peaks replace run 27's in ``runs/signoff_memory.csv``.

After run 30, in the working tree of c745c0e, the survivors' targets ran
once more: ``make mutant-gates-releases`` (30 targets, 23 min 34 s),
``mutant-units-releases`` (14 s, built before), ``unit-sharpen-scan`` (2 min
16 s), ``metal-quiet-faults`` (1 min 54 s) and ``metal-unit-seq`` (33 s),
all passing. CI (``.ci/run`` with an empty ``HOME``) passed on a clean
checkout of b97a130, which holds all of this job's work, in 9 minutes 45
seconds.

Not done or unchecked
---------------------

* Seed 1 number 94 stays argued. It shuts only edges that the
  specification leaves free, and the proof on two solver copies gave no
  answer in two tries.
* The gate rules of the solver, the infill sites and the incoming word were
  written after the RTL. They are written from the function and were read
  before their tests, but a rule that repeated a wrong enable would pass on
  the RTL too. The solver's row register gates get only the edge check,
  because the solver bench does not model the tile memory's read valid.
  The incoming word rule's reset clause is not tested, since no infill case
  resets the unit in mid-line.
* The copies of seed 3 numbers 94 and 98 in ``mutate.py`` make the change
  for the one lane, where the sign-off's own mutant sits inside the shared
  function ``lane_has_op``; the two were not compared text for text.
* This job's specification changes had two readings, not one: W1 to W14
  for the reference netlist and the gate rules, and X1 to X8 for the
  incoming word rule, which was written after the first reading.
* The reference model of releases 1.0 to 2.3 is locked and keeps the error
  that the new cases found. No run of their benches holds such a packet.
* The top-level run of line-count bit 11 and the new unit checks are make
  targets outside ``make signoff`` and CI. Run 30's ``make signoff`` ran on
  131cad1, before the commits of the solver and infill gate checks, the
  incoming word rule and these documents; those commits change no layout,
  netlist, sign-off configuration or sign-off bench.
* ``runs/signoff.csv`` keeps run 12's rows for release 1.1. Run 28's
  ``synth_cells`` is the reference's 35,788 against 35,358 there, within the
  record check's 2%.
* The solver and sharpener unit benches call Verilator by name instead of
  the simulator setting of ``tools/tools.mk``, as before this job.
* A sign-off of release 1.1 run by hand reads whatever proved copy of the
  reference the build holds; ``make signoff`` writes it afresh.
