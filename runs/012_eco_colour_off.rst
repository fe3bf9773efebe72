Run 12: the release 1.1 ECO
===========================

Release 1.1 adds the COLOUR_OFF register as a functional ECO on the routed
layout of release 1.0 (*DMSC specification*, "Release 1.1 ECO"). Run 12 is
the ECO stage and its sign-off checks on the flow of commit f0aced7, with the
plain resynthesis of commit 9539cd7. The layout was built in a few trials
first, each from release 1.0's ``final.odb``, and judged at global route and
on the flow's extraction before the sign-off ran.

What the ECO changed
--------------------

The patch generator found 60 registers whose next state changes (58 shadow
bits, ``packet_bad`` and the reject pulse) and 5 new flops, and built their
logic from 272 gates of the resynthesized netlist that the layout did not
hold. The layout then gained and lost these cells (``eco_added.txt`` and
``eco_removed.txt`` in the ECO's folder)::

    eco: flag wire of 2719 um with 4 repeaters
    eco: 181 released cells removed, listed in eco_removed.txt
    eco: 405 nets changed their pins, 332 of them had wires
    Total          2497652         10669            0.43%             0 /  0 /  0
    eco hold: 43523 released cells held
    [INFO RSZ-0032] Inserted 1 hold buffers.

==================================  =====
cells added                         count
==================================  =====
decoder gates (after sizing)        250
new flops                           5
colour gates (``nor2b``)            72
flag repeaters and tree             15
buffers where a signal was full     4
buffers from sizing the new logic   14
hold buffers                        1
total, as the sign-off counts       361
==================================  =====

The 181 removed cells are the old legality, commit and reject logic (60
``o21ai``, 53 ``a22oi``, 28 inverters and 40 others). The new flops joined
chains 0 to 3, which now hold 630 flops, and chains 4 to 7 hold 629. No
released cell moved or was resized. The sign-off's frozen check, with the
generated list of 181 removed cells and 5 new clock sinks as its
exceptions::

    PASS  frozen       7 of 7 items passed, 88 s
            note: placement: frozen.except allows 181 changes
            note: clock_tree: frozen.except allows 5 changes
    pass cells_added: 361 (at most 400)
    pass cells_removed: 181 (at most 190)
    pass cells_moved: 0 (at most 0)
    pass cells_resized: 0 (at most 0)
    pass nets_rerouted: 970 (at most 1100)

A picture of the changed area at the east edge, with the added cells in red,
is ``doc/eco_east.png``.

Timing before and after
-----------------------

Worst slack of the sign-off at each corner and mode, release 1.0 (``signoff
run signoff/dmsc.toml --only slack``) against the ECO::

    ====================  ==============  ==============  ==============  ==============
    mode, corner          setup, 1.0      setup, 1.1      hold, 1.0       hold, 1.1
    ====================  ==============  ==============  ==============  ==============
    func, slow            +1.301          +1.298          +0.373          +0.375
    func, typ             +3.391          +3.391          +0.225          +0.226
    func, fast            +3.788          +3.787          +0.116          +0.119
    shift, slow           +31.344         +31.342         +0.373          +0.375
    shift, typ            +32.584         +32.581         +0.224          +0.226
    shift, fast           +33.273         +33.271         +0.116          +0.119
    ====================  ==============  ==============  ==============  ==============

The ECO's own paths are far from binding: the flag's copy reaches the colour
gates with 7.97 ns of slack at global route. Clock skew and insertion are
unchanged (func slow 3.082 to 3.376 ns, skew 0.293 ns on the flow's
extraction), and every memory clock still leads its registers. The floorplan
check passes (chains of 630 and 629, 5,036 scan flops).

The checks of run 12
--------------------

All checks of ``signoff/dmsc_eco1.toml`` but equivalence passed, in three
runs on the same layout: lock, design, bench (nine runs), coverage, mutants
(93%/95%, the survivors of release 1.0), gatesim, structure, crossings, DRC
with the kit's extra rules, LVS, placement, grid, routing, antennas, power
(50.75 mW), IR drop (0.785 mV), corners, parasitics, slack, clocks,
electrical, SDC, exceptions, frozen, the goals and rtl. The rtl check proves
the ECO's netlist against the patched RTL, with 546 of 18,067 points on
random cycles, as in release 1.0. The figures were recorded in
``runs/signoff.csv`` under ``dmsc_eco1``.

Equivalence with the resynthesized RTL
--------------------------------------

The sign-off's equivalence check compares the ECO's netlist with the
patched RTL synthesized again. It proved every register but six::

    ERROR equiv        5 of 6 items passed, 550 s
            error registers: 6 of 5037 registers' next states are undecided:
            u_solver.g_lane[0].u_lane.high_part[10] ... [15]

Those are partial-product bits of the solver's lane 0, whose RTL is
unchanged. The layout keeps release 1.0's cells for them, and resynthesis
draws the operand selection and multiplier of that lane anew, even for the
small change in the sequencer. Three attempts were made:

1. Plain resynthesis: 6 registers undecided.
2. Resynthesis with release 1.0's operator choices (148 of 150 operators
   built as before): 17 registers undecided, so this was dropped.
3. The equivalence tool, with the hints of release 1.0's synthesis, on the
   ECO's netlist against the patched RTL: no answer on 2 points of
   6,000 gates each, after its hour.

The item stays open in ``signoff/pending``. ``make eco-cones`` shows that
the fan-in of the six registers in the ECO's netlist is release 1.0's, cell
for cell, 18,210 cells back to registers and ports, so release 1.0's
equivalence proofs cover them. The check was seen to fail on a register that
the ECO changed (``packet_bad``, 102 cells differ).

Review findings applied before this run
---------------------------------------

The plan's second review (E6 to E8) changed three things. The bound on
rerouted nets is the sign-off's count (970) with a margin, not the 405 nets
whose pins change. The hold round of release 1.0, which padded 37 released
endpoints and downsized a port buffer in a trial, was replaced by the ECO's
own hold stage, which holds released cells and nets and added one buffer.
The scan rule puts each new flop on the nearest of the shortest chains.
