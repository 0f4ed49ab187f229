r22 to r24: release runs and the closing run of release 1.3
===========================================================

r22 and r23
-----------

``signoff run --release`` on run r21's build (commit 8924c43, with r21's renewed record), for acu (r22, 16:49 to
17:42 UTC on 2026-12-25, beside r21's acu_fast sign-off) and acu_fast (r23, 17:22 to 18:15)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give release true and no check unrun, with the figures of r21.

r24
---

``make signoff RUN=r24`` from a clean checkout of commit 4b4331c (the power table's fix and r21's record) with
build/ empty, from 17:26 UTC. It rebuilt r21's layout exactly: DEF, netlist, LEF, SPEF, every Liberty view, the
constraint files, the LVS netlist and the clock table are byte-identical, and the GDS has the same geometry
(KLayout's comparison). acu's sign-off compared the record and passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check on the final DEF passed (SLVT 9,223 of 55,405 cells, 16.6%), and the power table of acu
agreed with its report in every figure (logic 36.51 mW, clock network 6.34 mW, nothing unattributed).

During acu_fast's sign-off the machine's disk filled, with the layouts of the runs p1 to p16 and t1 kept in the
cache beside the sign-off folders. Its DRC step stopped with ``OSError(28, 'No space left on device')``, and the
mutants, gate-level runs, power, drop and record could not write their results::

    SIGNOFF FAIL acu_fast (not signed off): 23 passed; failed: mutants, gatesim, power, ir, drc, record

The project's checks after it failed the same way (scan shift, SRAM what-if). So r24 does not give a whole passing
``make signoff`` of one commit. Once the experiments' folders were removed, acu_fast's sign-off and the project
checks were run again on r24's build (r24b, from 19:02).

r24b, 19:02 to 19:37 UTC, ``signoff run signoff/acu_fast.toml --out build/signoff/acu_fast -j 12`` and then each
project check of the signoff target by its own make call, on r24's build in r24's checkout::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    handoff read-back passed
    clock report: pass
    XCHECK PASS
    logic power 36.51 mW (power_mw less macro_power_mw), clock network power 6.34 mW, unattributed 0.000 mW in 0 cells
    logic power 40.64 mW (power_mw less macro_power_mw), clock network power 7.07 mW, unattributed 0.000 mW in 0 cells
    SCAN SHIFT PASS: 17 chains, 9022 flops
    sram what-if: pass

Every step exited 0, and every figure equals r21's. Both grades of commit 4b4331c are therefore signed off on one
layout with every project check passing, but in two pieces, not in one uninterrupted ``make signoff``, and the
release runs r22 and r23 judged r21's build, whose layout is byte-identical, not r24's.
