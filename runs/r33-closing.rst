r32 to r35: the layout of the mended reset logic, its closing run and release runs
==================================================================================

Two faults of release 1.3's RTL were mended (review rows R55 and R56): the admission register now closes at the
edge at which hresetn's core copy resets the mode registers (a211566), and the reload is due from the hclk cycle in
which the fabric sees CORE_IN_RESET fall (a471a84). The testbench of commit 6eb1300 fails on the RTL before them, at
943 ps (tb/run.sh, build of the commit with the new testbench)::

    FAIL 0.50 s  +test=resets +reset=core
           ERROR core cycle 27131 hclk cycle 12792 time 25584498: transfer at 000 waited more than 80 hclk cycles
    FAIL 0.35 s  +test=resets +reset=fabric
           ERROR core cycle 19621 hclk cycle 9250 time 18502132: beat 1091 (xor, tag 35, accepted at 19607, k = 1) lane 7: data bffe9fff, expected 3df883d4
    FAIL 0.93 s  +test=resets +reset=both +sync_late
           ERROR core cycle 59595 hclk cycle 28099 time 56198498: transfer at 000 waited more than 80 hclk cycles

and passes all three with both mends. The RTL changed, so the block was laid out again from synthesis rather
than mended by a metal-only ECO on release 1.3's database: the admission register's new input is one more gate
in front of a flop, and the layout from synthesis to the routed repair takes about six minutes.

r32
---

The layout alone (``make synth place-check finish handoff-views route-image``) from a clone of f6f2757 with both
mends applied, 12:11 to 12:17 UTC, then ``signoff run signoff/acu_fast.toml --only slack,electrical``::

    vt: before: SLVT 9426 LVT 6648 RVT 39059, worst setup -3.47, worst hold 12.28
    PASS  slack        36 of 36 items passed, 182 s
    figures: period_ns=0.833 setup_slack_ns=0.031873 hold_slack_ns=0.011589

The flow's own timing (the SRAM's delays 1.5 times late) ends the routed repair at -3.47 ps, 13.5 ps below
r29's, and at global route its worst path was the read from bank 3's SRAM into B2 (-13.2 ps); sign-off at 833 ps gives +31.9 ps (r29 +28.6 ps). That was judged close enough for a
closing run.

r33
---

``make signoff RUN=r33 SIGNOFF_FLAGS=--record`` from a clean checkout of commit f0a82db with build/ empty,
2026-12-26 12:26 to 14:43 UTC, exit status 0. A CI run of the same commit ran beside it from 12:26 to 12:56, and
the trial ECOs' stages on its final database from 13:50 (e12 and e13, below). One call of that trial's script
ran the ECO variant's finish stage with the wrong work folder; it stopped at its first step and left empty
eco_metal folders in r33's flow tree, which were removed before the release runs. The layout equals r32's (same
leakage step lines)::

    vt: before: SLVT 9426 LVT 6648 RVT 39059, worst setup -3.47, worst hold 12.28
    vt: 5202 of 8858 SLVT cells to LVT, 1830 taken back at once
    vt: 5 cells taken back at 2 ends that lost hold
    vt: after: SLVT 4229 LVT 11845 RVT 39059, worst setup -3.67, worst hold 12.28
    vt: 5197 cells to LVT

Both grades' sign-off passed and renewed the record (runs/signoff.csv, committed in 1490c14)::

    figures: ... synth_cells=40409 ... cell_area_um2=7742.3 wire_length_um=4.8635e+05 power_mw=103.44 period_ns=0.943 setup_slack_ns=0.14187 hold_slack_ns=0.011589 ...
    SIGNOFF PASS acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=116.26 period_ns=0.833 setup_slack_ns=0.031873 hold_slack_ns=0.011589 ...
    SIGNOFF PASS acu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The function group ran again on the mended RTL: 12 bench runs pass at each period, coverage 99.3% of lines and
99.1% of branches, mutants 28 of 30 and 19 of 20 (survivors 11, 16 and 110; 110 is the mutant numbered 109 before,
'b2_enable != 2'b00' stuck at 1 in a bank's b2_write, the window read that writes its row back), 24 of 24
gate-level items. Every project check passed::

    PASS slvt_share: 4229 of 55248 cells, 7.7%
    floorplan check passed
    PASS func_ss margin_request_inputs: input delay 380 ps at 833 ps ... worst req_lane_valid[0], ... margin 53.28 ps
    PASS func_ss margin_ret_credit: input delay 470 ps at 833 ps ... margin 135.89 ps
    PASS func_ss margin_req_ready: output delay 470 ps at 833 ps ... margin 108.76 ps
    PASS func_ss margin_return_outputs: output delay 470 ps at 833 ps ... worst ret_lane_data[206], ... margin 81.60 ps
    handoff read-back passed
    clk_core slow: 8931 registers, insertion 208.4 to 236.2 ps, mean 222.0 ps, skew 27.8 ps
    clk_core slow: 8 memory clock pins at 145.5 to 161.8 ps
    clock report: pass
    XCHECK PASS
    logic power 36.18 mW (power_mw less macro_power_mw), clock network power 6.48 mW, unattributed 0.000 mW in 0 cells
    logic power 40.27 mW (power_mw less macro_power_mw), clock network power 7.22 mW, unattributed 0.000 mW in 0 cells
    leakage SS: logic 0.4969 mW in 55248 cells (8 SRAMs left out)
    leakage TT: logic 0.0672 mW in 55248 cells (8 SRAMs left out)
    SCAN SHIFT PASS: 17 chains, 9022 flops

The six bad inputs of the leakage step each stopped it (margin, twin, flops, hold, ports' paths, slew and
capacitance), and the leakage report's bad input stopped the report. The leakage report counts 36 cells that read
no leakage because their inputs have no state (buffers and inverters on SRAM read data; 16 in r29).

The SRAM what-if at 833 ps, a what-if and not a sign-off check, misses in one bank::

    bank  sign-off  what-if  ...      rclk  b2 mean
    3        +86.5     -0.7  ...     171.2    246.2
    4        +87.9     +0.7  ...     165.6    250.1
    FAIL sram_whatif: bank 3 read_b2 whatif -0.7
    sram what-if: FAIL 1 figures below 0 at 833 ps

The read into B2 takes -0.7 to +31.0 ps across the eight banks (r29 +14.0 to +26.2 ps, release 1.2 -34.0 to -16.2
ps). The flow's own timing, which takes the SRAM 1.5 times late as the what-if does, ends the routed repair at -3.47
ps of setup with g_bank[3].u_bank.b2_new[30], this read in bank 3, as its worst end in every row of its log
(-13.2 ps at global route): the repair did not close it on this placement. The target ``make signoff`` accepts a
table whose reads miss, so the run's exit status is 0; the miss is listed in the README.

Results
-------

========================================= ===================== ===================== ============================
Figure                                    r29 (b4920e9)         r33 (f0a82db)         Target
========================================= ===================== ===================== ============================
logic power, acu at 943 ps                36.19 mW              36.18 mW (-12.2%)     at most 37.08 mW (-10%)
clock network, acu                        6.34 mW               6.48 mW (-34.5%)      at most 7.43 mW (-25%)
logic power, acu_fast at 833 ps           40.29 mW              40.27 mW (-12.2%)     at most 41.27 mW
clock network, acu_fast                   7.07 mW               7.22 mW (-34.5%)      at most 8.27 mW
power in all, acu / acu_fast (est.)       103.40 / 116.23 mW    103.44 / 116.26 mW
setup at SS, acu / acu_fast               +138.6 / +28.6 ps     +141.9 / +31.9 ps     at least 0
hold at FF, both grades and modes         +10.9 ps              +11.6 ps              at least 10 ps
read into B2, SRAM 1.5x late, 833 ps      +14.0 to +26.2 ps     -0.7 to +31.0 ps      no worse than -34 ps
port margins at 833 ps, read-back         55.4, 128.6, 83.7,    53.3, 135.9, 108.8,   at least 0
                                          60.1 ps               81.6 ps
static drop, acu / acu_fast (est.)        1.37 / 1.55%          1.37 / 1.55%          3%
placed cells, SLVT share                  55,405, 7.0%          55,248, 7.7%          at most 28%
logic leakage at SS, make leakage         0.467 mW              0.497 mW
logic leakage at TT, power table, acu     0.066 mW              0.071 mW
clock buffers, hold buffers, repair       755, 5,066, 6,712     814, 5,130, 6,094
cell area, wire length                    7,713.8 um2, 491,774  7,742.3 um2, 486,348
global-route overflow after the repair    486 gcell edges       289 gcell edges
========================================= ===================== ===================== ============================

The percentages compare with release 1.2 (r17: 41.19, 9.90, 45.85 and 11.03 mW). The worst setup path at SS in
both grades runs from u_scan.c2_incl[227] into u_scan.c3_incl[238] (141.9 and 31.9 ps); hold at FF is worst at
g_bank[5].u_bank.b2_new[2]/SI in both modes (11.6 ps). Every global-route overflow edge has free tracks. The pictures in doc/ are drawn from r33's final DEF.

e12 and e13
-----------

The trial ECOs' stages on r33's final database, from a checkout of f0a82db (``make eco-metal`` with the gates-only
patch and ``make eco-register``, each with its views and read-back)::

    eco: 17 spares used, 40 nets routed again: ...
    eco: cells unchanged (103037 instances with their masters, places and orientations)
    eco: clock pins unchanged (9134 pins on their released nets)
    Verdict: EQUIVALENT (exit 0) ...
    PASS func_ss margin_req_ready: output delay 470 ps at 833 ps ... margin 83.14 ps
    handoff read-back passed

    eco: register u_command.credit_stall_flag$_DFF_P_ on spare_26_flop, clocked from leaf clknet_leaf_33_clk_core
    eco: base layers unchanged (103037 cell placements, 282 cells alike)
    paired 1 spare flops with their registers: spare_26_flop=u_command.credit_stall_flag$_DFF_P_
    PASS func_ss margin_req_ready: output delay 470 ps at 833 ps ... margin 46.59 ps
    handoff read-back passed

The gates-only trial's own sign-off, ``signoff run signoff/acu_eco.toml`` at four threads (14:44 to 16:43 UTC),
ran the whole configuration, function group included, where the trials' runs before it had left that group and
the goals out with ``--only``. Every check passed, the trial function's bench, coverage, mutants and 24 gate-level
items included, but the record, whose rows for the trial hold no bench figures::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_row_updates_per_kcycle, ...
    figures: ... synth_cells=40305 ... cell_area_um2=7742.3 wire_length_um=4.8659e+05 power_mw=116.26 period_ns=0.833 setup_slack_ns=0.030576 hold_slack_ns=0.011589 ...
    SIGNOFF FAIL acu_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its 14 layout figures lie within 2% of the trial's record. The register trial's sign-off and the gates-only
trial's timing at 943 ps, started the same way, were stopped and started again with ``--only`` as before::

    e12: signoff run signoff/acu_eco_943.toml --only timing
         figures: period_ns=0.943 setup_slack_ns=0.14058 hold_slack_ns=0.011589 ...
         SIGNOFF PARTIAL acu_eco_943 (not signed off): 8 passed; not run: lock, design, bench, ...
    e13: signoff run signoff/acu_eco_register.toml --only (every check but the function group and the goals)
         PASS  frozen       11 of 11 items passed, 201 s
         PASS  record       14 of 14 items passed, 0 s
         figures: synth_cells=40552 ... cell_area_um2=7742.3 wire_length_um=4.8717e+05 power_mw=116.26 period_ns=0.833 setup_slack_ns=0.018089 hold_slack_ns=0.011589 ...
         SIGNOFF PARTIAL acu_eco_register (not signed off): 24 passed; not applicable: antenna, rebuilt, levels, faults; not run: design, bench, coverage, mutants, gatesim, goals

The register trial keeps 18.1 ps of setup at 833 ps on r33's layout (27.6 ps on r29's, e11).

r34 and r35
-----------

``signoff run --release`` on r33's build from a checkout of 1490c14 (f0a82db and the renewed record): acu (r34,
14:44 to 15:43 UTC) and acu_fast (r35, 15:43 to 16:47)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give release true and no check unrun.
