r07: whole sign-off run that renewed the recorded figures
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 3b313f7, with build/ empty. The layout
is g3's: an M8 strap over every rail, with the rail stacks under the other net's M9 straps. Its wire length is
2.7% above the 484,706 um that runs/signoff.csv held from r05, so a plain run would have failed the record check
on that figure alone. With --record the sign-off command judges every other check and writes the run's figures
to runs/signoff.csv, which commit 73460fe then took in.

Closing lines of the report::

    PASS  mutants      2 of 2 items passed, 3041 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS bands: 6272 sliced flops, 0 outside their band or not fixed
    handoff read-back passed
    clock report: pass
    XCHECK PASS
    SCAN SHIFT PASS: 17 chains, 9022 flops

Recorded figures that moved
---------------------------

===================  =====================  =====================
Figure               r05 (r04's layout)     r07
===================  =====================  =====================
wire length          484,706 um             497,640 um
cell area            7,812.71 um2           7,793.68 um2
setup slack, SS      +47.5 ps               +46.8 ps
hold slack, FF       +7.3 ps                +8.6 ps
power, TT workload   107.43 mW              107.89 mW (estimate)
===================  =====================  =====================

The other thirteen figures are unchanged. The mutants check caught 28 of 30 and 19 of 20. The LANES counter's
bit 21 is now caught by test=counters. The SRAM write clock inverted (11) is proved invisible at its bank's ports
by tb/formal/prove.sh. B3 out of a bank's busy (16) and a window read's forced write (109) survive, for the
reason that tb/README.rst gives.

r07 is not the closing run, since --record makes the record check write instead of compare. The closing run is
r08, on the commit that holds these figures.
