r29 to r31: closing run of release 1.3's candidate and its release runs
=======================================================================

r29
---

``make signoff RUN=r29`` from a clean checkout of commit b4920e9 with build/ empty, 2026-12-25 22:47 to
2026-12-26 00:35 UTC, beside the trial ECOs e10 and e11 on its final database (from 22:52), a CI run of the same
commit (23:32 to 23:54) and, until 23:03, the stopped runs r27 and r28. The layout up to the routed repair equals
r21's: the repaired database is byte-identical, and the leakage step then wrote a database byte-identical to
vt3's::

    vt: before: SLVT 9223 LVT 7067 RVT 39000, worst setup 10.02, worst hold 12.56
    vt: 5334 of 8585 SLVT cells to LVT, 2140 taken back at once
    vt: 8 cells taken back at 3 ends that lost hold
    vt: after: SLVT 3897 LVT 12393 RVT 39000, worst setup 9.99, worst hold 12.56
    vt: 5326 cells to LVT

Every one of the final DEF's 103,937 components stands where r21's does; 5,326 have another master. Both grades'
sign-off passed and compared the record (r21's figures, in runs/signoff.csv)::

    figures: ... power_mw=103.4 period_ns=0.943 setup_slack_ns=0.13862 hold_slack_ns=0.010895 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=116.23 period_ns=0.833 setup_slack_ns=0.028624 hold_slack_ns=0.010895 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks then ran. All passed but the leakage step's bad inputs::

    PASS slvt_share: 3897 of 55405 cells, 7.0%
    floorplan check passed
    PASS func_ss margin_request_inputs: input delay 380 ps at 833 ps ... worst req_opcode[0], ... margin 55.42 ps
    PASS func_ss margin_ret_credit: input delay 470 ps at 833 ps ... margin 128.58 ps
    PASS func_ss margin_req_ready: output delay 470 ps at 833 ps ... margin 83.69 ps
    PASS func_ss margin_return_outputs: output delay 470 ps at 833 ps ... margin 60.10 ps
    handoff read-back passed
    clk_core slow: 8931 registers, insertion 211.7 to 242.6 ps, mean 227.0 ps, skew 30.9 ps
    clock report: pass
    XCHECK PASS
    logic power 36.19 mW (power_mw less macro_power_mw), clock network power 6.34 mW, unattributed 0.000 mW in 0 cells
    logic power 40.29 mW (power_mw less macro_power_mw), clock network power 7.07 mW, unattributed 0.000 mW in 0 cells
    leakage SS: logic 0.4672 mW in 55405 cells (8 SRAMs left out)
    leakage TT: logic 0.0625 mW in 55405 cells (8 SRAMs left out)
    SCAN SHIFT PASS: 17 chains, 9022 flops
    sram what-if: pass

The first two bad inputs of the leakage step stopped it, and the third, which lets flops and clock cells through,
did not::

    vt: FAIL 438 of 4724 changed cells: {_41936_/Y keeps 29.26 ps} ...
    vt: FAIL 3409 of 3409 changed cells: {_41523_ went from INVx1_ASAP7_75t_SL to INVx1_ASAP7_75t_R} ...
    make[1]: *** [tools/layout.mk:106: vt-recover-cases] Error 1

The ports' filter, added in vt3 after the case was written, holds every flop as well, since each one is on the
path of scan_en and of a reset. The case therefore swapped no flop, ran like the release's step (5,326 cells) and
wrote its database, which the target refuses. The target's exit status was 2. The flops were never at risk, but
the case no longer tested the stage's own flop check. Commit 9b77742 lets flops through the ports' filter in
that case too. Run on r29's build, all five cases then stopped the stage, the flop case on 34 swapped flops::

    vt: FAIL 34 of 5336 changed cells: {g_bank\[1\].u_bank.b1_forward_b2$_DFF_P_ went from SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_L} ...
    vt: FAIL worst hold 12.56 against 12.56 before, 3 guarded ends lost hold: ...
    vt: FAIL 543 of 5869 changed cells: {_41500_ is on a port's path} ...

So r29 is not a whole passing ``make signoff`` of one commit. The checks that judge the design all passed.

Results
-------

========================================= ===================== ===================== ============================
Figure                                    r17 (release 1.2)     r29                   Target
========================================= ===================== ===================== ============================
logic power, acu at 943 ps                41.19 mW              36.19 mW (-12.1%)     at most 37.08 mW (-10%)
clock network, acu                        9.90 mW               6.34 mW (-36.0%)      at most 7.43 mW (-25%)
logic power, acu_fast at 833 ps           45.85 mW              40.29 mW (-12.1%)     at most 41.27 mW
clock network, acu_fast                   11.03 mW              7.07 mW (-35.9%)      at most 8.27 mW
power in all, acu / acu_fast (est.)       108.40 / 121.78 mW    103.40 / 116.23 mW
setup at SS, acu / acu_fast               +159.4 / +49.4 ps     +138.6 / +28.6 ps     at least 0
hold at FF, both grades and modes         +11.7 ps              +10.9 ps              at least 10 ps
read into B2, SRAM 1.5x late, 833 ps      -34.0 to -16.2 ps     +14.0 to +26.2 ps     no worse than -34 ps
port margins at 833 ps, read-back         56.3, 81.1, 20.1,     55.4, 128.6, 83.7,    at least 0
                                          18.1 ps (old rule)    60.1 ps
static drop, acu / acu_fast (est.)        1.37 / 1.55%          1.37 / 1.55%          3%
SLVT share                                18.3%                 7.0%                  at most 28%
logic leakage at SS, make leakage         not measured          0.467 mW (r21 0.708)
logic leakage at TT, power table, acu     0.127 mW              0.066 mW (r21 0.108)
========================================= ===================== ===================== ============================

The worst setup path at SS in both grades runs from u_scan.c2_incl[163] into u_scan.c3_incl[163] (138.6 and
28.6 ps); hold at FF is worst at u_return.r1_old[146]/SI in both modes (10.9 ps), as in r21.

r30 and r31
-----------

``signoff run --release`` on r29's build: acu (r30, 23:37 to 00:25 UTC) and acu_fast (r31, 00:24 to
01:16)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give release true and no check unrun. They judge r29's build, whose own make signoff missed one
project check, so they stand beside r29 rather than complete a release.

e10 and e11
-----------

The trial ECOs on r29's final database, from a checkout of b4920e9 (``make eco-metal`` with the gates-only
patch, ``make eco-register``, their views and read-backs, then each one's own sign-off, four threads each):

==================== ======================================== ========================================
Step                 e10, tests/cases/eco_trial.patch         e11, tests/cases/eco_register_trial.patch
==================== ======================================== ========================================
stage                1 changed register, 17 gates, 45 nets    register on spare_26_flop, clocked from
                     with new wires, clock pins unchanged     leaf clknet_leaf_21_clk_core, 63 nets
stage proof          EQUIVALENT                               EQUIVALENT (1 spare flop paired)
base layers          unchanged (103,937 cell placements)      unchanged
read-back, 833 ps    passed; req_ready 28.66 ps               passed; req_ready 13.77 ps
own sign-off         acu_eco: SIGNOFF PARTIAL, 24 passed,     acu_eco_register: SIGNOFF PARTIAL, 24
                     none failed, record 14 of 14, setup      passed, none failed, frozen 11 of 11,
                     +28.6 ps at 833 ps, hold +10.9 ps        record 14 of 14, setup +27.6 ps, hold
                                                              +10.9 ps
at 943 ps            acu_eco_943: 8 passed, setup +138.6 ps
==================== ======================================== ========================================

SIGNOFF PARTIAL leaves out the function group and the goals, which judge the released function. On run r27's
layout (vt2's step, the ports' paths swapped too) the register trial's read-back had failed (runs/vt1-vt3-leakage-
recovery.rst); with the ports' cells kept, both trials read as on r21's layout (e4 28.57 ps, e5 13.68 ps).
