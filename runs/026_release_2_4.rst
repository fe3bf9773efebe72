Run 26: release 2.4, the metal fix and its sign-off
===================================================

Run 26 made release 2.4 (BLANK_QUIET at 0x06) from release 2.3's routed
database, rebuilt by its flow with its final DEF as signed off (sha256
5d6c69e6...), by changing metal and via layers only. It ran in the working
tree of commits 73bce57 to c80b210.

Sources and bench
-----------------

The RTL patch (``eco/blank_quiet/rtl.patch``) touches the sequencer only.
The bench patch moved the unknown address of the ``colour`` and ``tall``
runs to 0x07 first: with 2.4's RTL and the old cases both runs failed (the
expected configuration error at 0x06 did not come), and with the model
patched and the address left both would have passed without checking the
rejection. It then added the run ``quiet`` (118,229 clocks, four frames),
and the ``resets`` run now sets BLANK_QUIET before the reset that its tail
checks. ``make metal-bench`` passed all ten runs at 2.0 pixels a clock and
K = 58, and ``make metal-bench-sky130`` passed them on the sky130 netlist of
2.4's RTL.

Ten planted faults in copies of the patched sequencer each failed
``quiet``: the boundary term left out of the frame-error gate (first miss at
clock 16,479), 0x06 left out of the legality (also ``resets``), the bit
taken from the shadow, the active or the shadow copy reset to 1, any bit or
bit 15 counted, an unaccepted TUSER beat quieted, 0x06 legal only for 0 and
1, and the active copy never loaded. Coverage passed (lines 100%, branches
98.6%), and four mutant draws over the whole design passed (26 to 29 of
30, 16 to 19 of 20 in control logic). One drawn mutant hit the new gate
(``follows_boundary`` stuck at 1) and only ``quiet`` caught it; every
survivor is in the testbench's verdict table.

Reference netlist
-----------------

A plain synthesis of 2.4's RTL redraws 3,852 cones outside the changed
registers. ``scripts/reference_netlist.py`` kept release 2.2's netlist and
took from that synthesis only the cones of ``packet_bad``,
``beat_errors[1]``, ``beat_errors[2]``, the shadow registers and the four
new registers: 213 cells removed, 280 added, 37,695 in all.
``make metal-reference-compare`` passed (every other cone gate for gate
release 2.2's; 62 cones changed and 12 added in ``u_seq``), and the
reference was proved equal to 2.4's RTL in 34 s (3,157 compare points).
Left without ``beat_errors[2]``, the proof failed at that register and the
comparison named its cone.

The fix and its trials
----------------------

The plan (``flow/metal_plan.tcl``) connects 77 pins: 21 spare cells of
c43 and c41, 20 new nets and 49 changed nets in all. Each trial below
routed the same edit with ``global_route -start_incremental``, the edit,
``-end_incremental`` and a detailed route; each took about 2 s and ended
with 0 violations. They differ in what the router may touch:

=====  =======================================================  ==================================================
trial  setting                                                  result
=====  =======================================================  ==================================================
1      every changed net's wire removed, no layer range          only the 49 nets changed; their shapes on Metal1
                                                                 to Metal5 and Via1 to Via4 (6 nets on Metal5)
2      only nets that lost a pin lose their wire; the others     the signal nets that only gained a load kept
       keep it and gain a branch                                 their wires; Metal5 still changed on 3 nets
3      layer range Metal1 to Metal3                              stopped: the range must lie within the signal
                                                                 layers, Metal2 to Metal5
4      range Metal2 to Metal3 on every changed net               two nets outside the change rerouted
                                                                 (``_11027_``, ``u_seq.shadow_black_level[2]``):
                                                                 the route comparison failed
5      range Metal2 to Metal4 on every changed net               nets whose kept wire reached Metal5 were routed
                                                                 anew lower, so Metal5 changed on 2 nets
6      range Metal2 to Metal4, or the net's own top layer        only the 49 nets changed, on Metal1 to Metal4 and
       where it keeps a wire above                               Via1 to Via3: taken
7      trial 6 with the range read before any wire is removed    the same DEF (sha256 6c521357...); with Metal2 to
       (finding U5)                                              Metal3 it now stops on ``_31630_``
=====  =======================================================  ==================================================

Trials 1 to 6 came before the early checks below; none of their routes is
kept. The edit stage (``6_0_edit``) and trial 6's route have the same
netlist (``6_0_edit.v`` and ``6_1_route.v`` equal), and the early checks
judged the edit stage.

The flow's own timing after the route: setup +0.456 ns at slow and hold
+0.104 ns at fast, with the tightest new path (``write_legal`` through
``bq_legal`` to the shadow enables) at +1.818 ns. No repair step was
needed. The global route's tightest area during the fix was at 23%.

Early checks
------------

Before the fix's route was taken, ``signoff run signoff/dmsc_metal.toml -D
stage=6_0_edit --only equiv,rtl,structure,frozen`` and ``--only gatesim``
ran on the unrouted edit::

    PASS  structure    6 of 6 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  frozen       12 of 12 items passed, 69 s
    PASS  rtl          (its note: 280 of 18,127 compare points on random cycles)
    PASS  gatesim      20 of 20 items passed, 282 s

Equiv proved every register against the reference with no undecided
point, so no ``tool:`` row was needed.

The whole sign-off
------------------

The first whole run (``signoff run signoff/dmsc_metal.toml -j 4``, 31
minutes) passed every check but ``record``, which had no row for
``dmsc_metal``. Its process tree, DRC decks included, peaked at 11.9 GB
(sampled every 3 s). The second run, with ``--record`` on the build of
c80b210's flow (final DEF unchanged), wrote the rows::

    PASS  frozen       12 of 12 items passed, 179 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1817 s
    PASS  gatesim      20 of 20 items passed, 1828 s
    PASS  mutants      2 of 2 items passed, 1900 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmsc_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept base_layers, ports, pins, pin_order, outline and
clock_tree with 0 changes, and Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 with 0 changes; ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` are 0 and ``nets_rerouted`` 49.

Own checks (``make metal-own-checks``, 4 minutes): route comparison (PASS,
49 nets, none outside the change), floorplan (0 failures, chains of 635,
632, 631, 632, 631, 632, 631 and 632 with four hopped flops on chain 0),
reach check with ``--after-fix`` (PASS, 21 used cells, no register lost the
reach of any class), abstract (PASS), regions (0 failures), clock report
(5,057 registers, every memory clock leads its driving registers), the
reference's comparison and proof, scan shift through the eight chains
(PASS, 0 mismatches), four-state reset and the sky130 netlist bench.
``make metal-lef-check`` built the views of releases 2.3 and 2.4: both view
checks passed, and the two abstracts are equal.

Release 2.3 against release 2.4
-------------------------------

Release 2.3 from run 24; release 2.4 from this run.

==========================================  =====================  =====================
figure                                      release 2.3            release 2.4
==========================================  =====================  =====================
spare cells used                            none                   21 (19 of c43 with its
                                                                   gate, 2 of c41)
nets cut and driven again                   --                     3 (``write_legal``'s
                                                                   two loads, the D of
                                                                   ``beat_errors[1]``)
nets added, nets changed                    --                     20, 49
layers changed                              --                     Metal1 to Metal4, Via1
                                                                   to Via3
chains                                      631 and 632            635 (chain 0), 631, 632
setup, func, slow / typ / fast              +0.474 / -- / --       +0.474 / +1.571 /
                                                                   +2.012 ns
hold, func, slow / typ / fast               -- / -- / +0.126       +0.363 / +0.217 /
                                                                   +0.126 ns
setup, shift, slow / typ / fast             +21.451 ns at slow     +21.451 / +26.699 /
                                                                   +29.779 ns
hold, shift, slow / typ / fast              +0.126 ns at fast      +0.363 / +0.217 /
                                                                   +0.126 ns
new paths, worst setup (slow) / hold        --                     +1.818 / +0.181 ns
(fast), func                                                       (flow's extraction)
memory leads, least, slow / fast            1.117 / 0.500 ns       1.117 / 0.500 ns
power at the 125 MHz workload               51.43 mW               51.46 mW
clock power                                 6.74 mW                6.75 mW
IR drop                                     0.094%                 0.094% (1.13 mV)
DRC markers, router violations              0, 0                   0, 0
wire                                        3.35 m                 3.355 m
cell area                                   738,152 um2            738,152 um2
==========================================  =====================  =====================

Release 2.3's figures per corner other than the worst are not in run 24's
record, hence the dashes. The worst setup and hold paths are release 2.3's
own: the fix's paths are 1.3 ns and 0.06 ns from them. The power rises by
0.03 mW, the four flops' clock and the new nets.

Not done or weaker
------------------

* The new nets' table in the specification was measured on the routed
  fix, not estimated before the script; the gate list was set from release
  2.3's netlist first.
* Six trial routes came before the early checks; none is kept.
* The reach check accepts any spare connected to a signal as used, so it
  can't tell a used spare from one connected by mistake; the route
  comparison and the plan name the used cells.
* No scenario of the sequencer's unit bench covers BLANK_QUIET, and the
  top-level bench does not set the bit for a beat after a last window
  without TLAST, the beat after a packet rejected at an idle clock, or a
  key beat inside an embedded line.
