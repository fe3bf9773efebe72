Runs 31 and 32: the restored size and IR-drop limits, and each release's scan chains
=====================================================================================

No RTL, constraint, flow or layout changed in these runs. The locked limits
now plan 31,000 cells, so the size check allows 46,500 where it allowed
93,000, and give the block 1% of static IR drop per rail (12 mV at 1.2 V),
its share of the requirements' 3%, where they gave it the whole 3%. The
project's copy of the limits took the locked file unchanged at commit
95fee75.

Run 31 is ``make signoff`` on a clean checkout of 95fee75 (build folder
empty at the start): every layout rebuilt, the project's own checks, and
the whole sign-off of the seven releases against the new limits. Run 32 is
``signoff run signoff/NAME.toml --only lock,size,ir -v -j 2`` on each of
the seven configurations, once in a work tree of 8d72236 (the limits
before) and once in the checkout of run 31 (the limits after), both reading
run 31's netlists and layouts.

Run 31
------

``make signoff`` ran unattended from 07:39 to 09:57 (137 minutes) and
ended with no error. The layouts of releases 1.0 (floorplan and final DEF)
to 2.4 rebuilt and their checksums compared OK, release 1.1's reference
netlist passed its cone comparison and its proof, the project's own checks
passed on all seven, and the seven sign-offs gave SIGNOFF PASS, each with
record 16 of 16 items, so every figure lies within 2% of
``runs/signoff.csv``. The sign-offs' memory peaks were 11.3 to 14.8 GB,
and at most 37.0 GB was in use at once. Run 32 ran beside them, one
configuration at a time on two cores, from 08:31 to 09:39.

The scan shift check (``make scan-shift`` in each release's own checks)
traced the chains of each routed netlist and flushed every one of them:

=======  ========================================  ==========  ===========
release  flops on chains 0 to 7                    scan flops  plain flops
=======  ========================================  ==========  ===========
1.0      628, 629, 629, 629, 629, 629, 629, 629    5,031       1
1.1      630, 630, 630, 630, 629, 629, 629, 629    5,036       1
2.0      629, 630, 629, 630, 629, 630, 629, 630    5,036       1
2.1      629, 630, 629, 630, 629, 630, 629, 630    5,036       1
2.2      631, 632, 631, 632, 631, 632, 631, 632    5,052       1
2.3      631, 632, 631, 632, 631, 632, 631, 632    5,052       1
2.4      635, 632, 631, 632, 631, 632, 631, 632    5,056       1
=======  ========================================  ==========  ===========

The plain flop is the first register of the reset synchronizer. Release
2.3's spare flops are left out of the trace, as they are on no chain.
These are the figures of the integration notes' section "Scan"; release
2.1's had not been recorded before.

Run 32: the lines before and after
----------------------------------

Before, with the limits of 8d72236, release 1.0 (``dmsc``)::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 13 locked files are missing or changed: signoff/dmsc.limits.toml
    PASS  size         2 of 2 items passed, 4 s
            pass cells: 34858 cells (at most 93000), buffers and ties aside; 62000 planned
    PASS  ir           2 of 2 items passed, 257 s
            pass drop/VDD: 0.065417 % (at most 3), 0.785 mV at clock_register_delay_610672 (1544.4, 522.147)
            pass drop/VSS: 0.0555 % (at most 3), 0.666 mV at _36655_ (1484.11, 532.573)

After, with the limits of 95fee75::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 5 s
            pass cells: 34858 cells (at most 46500), buffers and ties aside; 31000 planned
    PASS  ir           2 of 2 items passed, 276 s
            pass drop/VDD: 0.065417 % (at most 1), 0.785 mV at clock_register_delay_610672 (1544.4, 522.147)
            pass drop/VSS: 0.0555 % (at most 1), 0.666 mV at _36655_ (1484.11, 532.573)

The other six configurations gave the same verdicts: before, the lock
check failed on the limits file and size and ir passed against 93,000 cells
and 3%; after, all three passed against 46,500 cells and 1%. The measured
figures did not change between the two sides:

=======  ==============  =====================  =====================
release  cells counted   drop on VDD            drop on VSS
         by the size
         check
=======  ==============  =====================  =====================
1.0      34,858          0.0654% (0.785 mV)     0.0555% (0.666 mV)
1.1      34,948          0.0654% (0.785 mV)     0.0557% (0.668 mV)
2.0      34,607          0.0516% (0.619 mV)     0.0900% (1.080 mV)
2.1      36,471          0.0765% (0.918 mV)     0.0880% (1.056 mV)
2.2      36,896          0.0633% (0.760 mV)     0.0575% (0.690 mV)
2.3      36,896          0.0688% (0.825 mV)     0.0940% (1.128 mV)
2.4      36,951          0.0688% (0.825 mV)     0.0940% (1.128 mV)
=======  ==============  =====================  =====================

The size check counts the synthesized netlist's cells less buffers and
ties; the whole netlist has 35,683 (1.0) to 37,685 (2.4) cells, both far
under 46,500. The largest count, 36,951 (2.4), leaves 21% of the ceiling
unused. The worst drop of any release, 1.13 mV on VSS of releases 2.3 and
2.4, is 9.4% of the block's 12 mV. No check
fails against the new limits, so no miss is listed.

The limits are the same in run 31's whole sign-offs: lock, size and ir
passed in each of the seven with the same figures.

CI (``.ci/run`` with an empty HOME) passed on a clean checkout of 32f601d,
the commit that added this record, in 9 minutes 4 seconds.
