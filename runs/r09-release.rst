r09: release run of 1.0
=======================

``signoff run signoff/acu.toml --release --out build/signoff/release -j 8`` on the build of r08 (commit 73460fe),
straight after r08's ``make signoff``, with nothing rebuilt in between. The release bars allow no open item, and
signoff/pending is empty. Report: verdict PASS, release true, no check left unrun.

Closing lines::

    PASS  ir           2 of 2 items passed, 2425 s
    PASS  mutants      2 of 2 items passed, 2748 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_beats_per_kcycle=1000 bench_row_updates_per_kcycle=8000 bench_uncontended_latency_cycles=14 synth_cells=41235 die_area_um2=15135 core_area_um2=14597 cell_area_um2=7793.7 wire_length_um=4.9764e+05 power_mw=107.89 period_ns=0.943 setup_slack_ns=0.046828 hold_slack_ns=0.008554 timed_endpoints=39140 exceptions=26 excepted_endpoints=340 max_delays_ns=12.943
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r08's. The checks are not applicable where the configuration lists nothing for them (frozen,
rebuilt, faults), the kit has no rules (antenna) or the design has one level (levels).

What the release run leaves open is what r08 leaves open, written in its notes: the same 36 of 176 DRC windows,
SRAM figures from its typical-only timing view and Liberty power (estimates), LVS traced from the GDS's metal to
the cells' pins without device extraction since the kit has no LVS deck, the SRAM taken as its LEF, and the two
mutant survivors 16 and 109, for which tb/README.rst gives the reason.

Other DRC windows
-----------------

After r09, ``signoff run signoff/acu.toml --only drc --seed N`` ran on the same final GDS with seeds 2 to 5, each
drawing another 36 of the 176 windows. Each passed (0 markers beyond the stock rules)::

    seed 2:  PASS  drc          3 of 3 items passed, 210 s
    seed 3:  PASS  drc          3 of 3 items passed, 212 s
    seed 4:  PASS  drc          3 of 3 items passed, 216 s
    seed 5:  PASS  drc          3 of 3 items passed, 204 s

The draws can overlap, and how many distinct windows the five draws covered was not counted, so the deck has not
been shown to pass on every window.
