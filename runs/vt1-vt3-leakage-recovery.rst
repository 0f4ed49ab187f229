vt1 to vt3: leakage recovery on the routed database
====================================================

Release 1.3's layout left 9,223 SLVT cells (16.6% of 55,405), put there by the repairs. The flow's own power
recovery had stopped with STA-0103 (run p10) and ``repair_timing -recover_power`` in a hook changed no cell (p11).
The SLVT and LVT twins of a cell differ only in their implant layers (SLVTN/SLVTP against LVTN/LVTP); their pins and
blockages are equal, so a swap on the routed database needs no new wire. ``flow/vt_recover.tcl`` makes that swap
after the routed repair, in the repair's own timing: both corners on the repair's extraction, the SRAM's delays
1.5 times late, at 833 ps.

The runs started from a copy of run r21's repaired database (``5_4_eco.odb``, its constraints and extraction),
``make vt-recover`` with four threads. Timing figures marked sign-off were read in a layout-tool session with the
constraints, Liberty and extraction of r21's acu_fast sign-off (its effective SDC at SS and FF), not by the sign-off
command. Leakage is ``make leakage`` on the netlist of the database.

vt1
---

The first version swapped every SLVT cell without a clock net on its output where all its paths kept 30 ps after
the swap, and took back swaps beside the worst path::

    vt: before: SLVT 9223 LVT 7067 RVT 39000, worst setup 10.02, worst hold 12.56
    vt: 5903 of 9223 SLVT cells to LVT, 2191 taken back at once
    vt: 8 cells taken back in all
    vt: after: SLVT 3328 LVT 12962 RVT 39000, worst setup 9.99, worst hold 12.56
    vt: 5895 cells to LVT

Its bad input (``tests/cases/vt_recover_no_take_back.sed``, swaps that cost the margin kept) first passed: 770
cells under the margin stayed swapped while the worst path, an SRAM read, kept its slack, and the stage checked only
the worst path and its own list. The checks were rewritten to read the database, cell by cell, and the case then
stopped the stage (``vt: FAIL 434 of 5233 changed cells``).

A fresh review of the change found that 34 SLVT scan flops had been swapped, since the filter looked at output nets
only and a flop's clock net is an input's. A flop's own hold time rose by about 2.2 ps at FF, and a smaller LVT load
on a launching net sped its driver, so sign-off's worst hold at FF fell from 10.89 to 10.72 ps while the stage's own
worst hold stayed at 12.56 ps (review rows R47 and R48).

vt2
---

The stage now leaves flops and every cell with a pin on a clock net alone, reads all of a cell's outputs, keeps the
hold of every timing end under 15 ps (swaps on and beside the hold path of an end that lost hold go back), and
compares slew and capacitance violations pin by pin::

    vt: before: SLVT 9223 LVT 7067 RVT 39000, worst setup 10.02, worst hold 12.56
    vt: 5888 of 9182 SLVT cells to LVT, 2183 taken back at once
    vt: 19 cells taken back at 3 ends that lost hold
    vt: after: SLVT 3354 LVT 12936 RVT 39000, worst setup 9.99, worst hold 12.56
    vt: 5869 cells to LVT

========================================= ========== ========== ========== ==========
Figure                                    r21        vt1        vt2        vt3
========================================= ========== ========== ========== ==========
SLVT cells                                9,223      3,328      3,354      3,897
worst setup at SS, 833 ps (sign-off SDC)  31.5 ps    27.6 ps    27.6 ps    27.6 ps
worst hold at FF (sign-off SDC)           11.0 ps    10.8 ps    11.0 ps    11.0 ps
logic leakage at SS                       0.708 mW   0.426 mW   0.431 mW   0.467 mW
logic leakage at TT                       0.105 mW   0.055 mW   0.056 mW   0.063 mW
logic power at 833 ps, TT (estimate)      40.64 mW   40.27 mW
========================================= ========== ========== ========== ==========

vt2's and vt3's leakage is that of the final netlists of runs r27 and r29, whose stages wrote databases
byte-identical to vt2's and vt3's. 16 inverters
on SRAM read data read no leakage in the report, since the SRAM's view has no function and their inputs no state.
The power estimate applies r21's acu_fast workload activity to the database in a layout-tool session, and gives
r21's own figure for r21's database. The new worst setup path at SS runs from ``u_scan.c2_incl[163]`` to
``c3_incl[163]`` through a swapped OA331 cell: the margin holds in the repair's timing, which reads that path about
5 ps better than sign-off does (R49).

Each of the four bad inputs stopped the stage without writing a database (``make vt-recover-cases``)::

    vt_recover_no_take_back       vt: FAIL 449 of 5249 changed cells: {_41936_/Y keeps 29.26 ps} ...
    vt_recover_rvt_twin           vt: FAIL 3886 of 3886 changed cells: {_41500_ went from AND4x1_ASAP7_75t_SL to AND4x1_ASAP7_75t_R} ...
    vt_recover_flops              vt: FAIL 34 of 5879 changed cells: {g_bank\[1\].u_bank.b1_forward_b2$_DFF_P_ went from SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_L} ...
    vt_recover_no_hold_take_back  vt: FAIL worst hold 12.56 against 12.56 before, 3 guarded ends lost hold: ...

The slew and capacitance check was not seen to fail in these runs, since no swap made a violation. Its bad input
came later (``tests/cases/vt_recover_slew_limit.sed``, a 5 ps transition limit set after the count) and stopped the
stage on r21's repaired database after it had taken back every swap::

    vt: 5334 cells taken back at slew or capacitance violations
    vt: FAIL new slew or capacitance violations at _47778_/A1 _47774_/SN rebuffer1383/Y ...

vt3
---

Run r27, ``make signoff`` of aa33f1c with vt2's stage, signed off acu (SIGNOFF PASS, record 18 of 18, setup
+138.6 ps, logic power 36.17 mW). On its final database the register-adding trial ECO (e9) then failed the hand-off
read-back at 833 ps::

    FAIL func_ss margin_req_ready: output delay 470 ps at 833 ps from clk_core's early arrival 198.82 ps, pin included; worst req_ready, its register at 191.56 ps, margin -12.54 ps

The stage had slowed the ports' paths (req_ready's margin at 833 ps fell from 83.6 to 60.7 ps on r27's own views),
and the trial's new wires load a net on that path: on r21's layout the same trial left 13.7 ps (e5), the gates-only
trial 28.6 ps (e4), and on r27's 3.1 ps (e8). From vt3 the cells in the fan-in of the outputs and the fan-out of the
inputs keep their threshold voltage (bad input ``tests/cases/vt_recover_port_cells.sed``)::

    vt: before: SLVT 9223 LVT 7067 RVT 39000, worst setup 10.02, worst hold 12.56
    vt: 5334 of 8585 SLVT cells to LVT, 2140 taken back at once
    vt: 8 cells taken back at 3 ends that lost hold
    vt: after: SLVT 3897 LVT 12393 RVT 39000, worst setup 9.99, worst hold 12.56
    vt: 5326 cells to LVT

vt3 keeps 27.6 ps of setup at SS at 833 ps and 11.0 ps of hold at FF with the sign-off SDC, as vt2 did, and its
port margins in the read-back equal r21's (see r29). The stage of run r29, the closing run, is vt3's. The ports'
filter also holds every flop, which is on the path of scan_en and of a reset, so the flop bad input no longer
reached the stage's flop check and r29 failed on it (``runs/r29-closing.rst``); 9b77742 mends the case.

Runs r25 to r28
---------------

Run r25, ``make signoff`` from a clean checkout of 5780dad (release 1.3's flow without the recovery), started at
20:24 UTC and was stopped at 21:03 during acu's sign-off, whose checks had all passed so far, when the recovery was
taken into the release. Run r26, ``make signoff`` of 64de747 with vt1's stage, built the layout, passed the stage
(5,895 cells) and acu's sign-off checks up to sdc, and was stopped at 21:21 once the review had found the swapped
flops. Run r27 (vt2's stage) and the release run r28 for acu on its build were left to run as a fallback until r29
was signed off; the trials e8 and e9 on r27's build were stopped after their stages and read-backs. None of these
gives a figure of the release.
