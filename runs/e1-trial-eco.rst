e1: trial of the metal-only ECO stage
=====================================

``make eco-metal`` with the trial patch ``tests/cases/eco_trial.patch`` on the final database of run s11, the
rebuild of commit 801cfad whose layout equals s10's (spares in, SRAM trunk, hold margin 15 and 12 ps). The patch
makes a COUNTER_CLEAR command clear STATUS.CREDIT_OVERFLOW as well. It changes the next state of one clk_core
register in acu_command, away from the bank forwarding loops that set the 833 ps clock. It was never merged into
the RTL.

Stage
-----

The stage took 2.5 minutes. The equivalence checker named one changed register,
``u_command.credit_overflow_flag``, whose cone of 17 gates (16 register outputs and req_valid as leaves) was mapped
onto 4 inverters, 6 NOR2, 4 NAND2, 2 AO21 and 1 OA21, placed on spares of clusters 25, 26 and 32, 5.0 to 11.2 um
from the cone::

    eco: u_command.credit_overflow_flag$_DFF_P_ D from _41478_ to eco_next_0
    eco: 17 spares used, 40 nets routed again
    eco: 0 violations after the route
    eco: cells unchanged (101247 instances with their masters, places and orientations)
    eco: 43 nets with new wires, 3 of them neighbours: _40861_ _40863_ net6779
    eco: changed layers M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    eco: base layers unchanged (101247 cell placements, 270 cells alike)

The layer comparison of the two GDS files, shapes that differ on each changed layer::

    layer            release       eco differing  area um2
    M1 drawing        194445    194461       124     0.049
    M2 drawing        704633    704752       152     0.703
    M3 drawing        580914    581089       127     1.235
    M4 drawing        276359    276486        61     3.545
    M5 drawing        194179    194244        25     2.878
    M6 drawing        106055    106074        12     0.942
    M7 drawing         48232     48238         6     0.936

V1 to V6 changed with them. V7, M8, V8 and M9 (the grid) did not. M1 changed only in routing shapes; every cell and
its contents is unchanged. The ECO's final netlist was proved equal to the patched RTL (EQUIVALENT, exit 0), and
``make handoff-check`` passed on the ECO's hand-off views, with the margins at 833 ps of 53.0, 81.1, 19.1 and 18.1 ps
(request inputs, ret_credit, req_ready, return outputs).

Sign-off
--------

``signoff run signoff/acu_eco.toml`` at the 1.2 GHz grade's limits. The configuration keeps base_layers, placement,
clock_tree, ports, pins, pin_order and outline under [frozen], with the release's final DEF as its start, and proves
the ECO's netlist against the resynthesized patched RTL (files.synth). The function group (design, bench, coverage,
mutants, gatesim) was left out, since those checks judge the released function and the trial's function differs.

The first run (``--only project,logic,layout,decks,timing``) passed 23 checks and failed two. goals failed because
the specification's goals are the testbench's figures (sustained beats, row updates, latency), which only the left-out
bench measures, and record failed because runs/signoff.csv had no row for this configuration. The second run left
goals out with the function group and wrote the configuration's row (``--record``), in 31 minutes beside the
closing run r15. Some of its lines::

    PASS  frozen       11 of 11 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  slack        36 of 36 items passed, 465 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  rtl          6 of 6 items passed, 1336 s
    PASS  ir           2 of 2 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 1874 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=40378 die_area_um2=15135 core_area_um2=14597 cell_area_um2=8001.3 wire_length_um=4.9963e+05 power_mw=121.78 period_ns=0.833 setup_slack_ns=0.04937 hold_slack_ns=0.011739 timed_endpoints=39140 exceptions=26 excepted_endpoints=340 max_delays_ns=12.833
    SIGNOFF PARTIAL acu_eco (not signed off): 23 passed; not applicable: antenna, rebuilt, levels, faults, record; not run: design, bench, coverage, mutants, gatesim, goals

Figures of the ECO'd layout at 833 ps: setup +49.4 ps at SS (the release's own worst path, in a bank loop), hold
+11.7 ps at FF, drop 1.55% (10.8 mV), power 121.8 mW on the workload (estimate), DRC 0 beyond the stock rules on the
windows drawn, LVS and routing pass, cells added, removed, moved and resized 0, nets rerouted 43.

At the 1.06 GHz grade, ``signoff run signoff/acu_eco_943.toml --only timing`` (the same files, acu's limits and a
design file at 943 ps) passed all eight timing checks, SIGNOFF PARTIAL::

    figures: period_ns=0.943 setup_slack_ns=0.15937 hold_slack_ns=0.011739 timed_endpoints=39140 ...
    SIGNOFF PARTIAL acu_eco_943 (not signed off): 8 passed; not run: lock, design, bench, ...

Its first attempt failed the sdc check alone, because the stage's design file gave the 833 ps target; the stage
now also writes one at 943 ps (for this run it was written by hand with the same command).

Not run: the testbench, coverage, mutants and gate-level runs of the trial function (no testbench change comes with
a trial), and the goals that they measure. A trial that uses a spare flop was not run here (see review row R25).
