r13 and r14: release runs of 1.1
=================================

On the build of r12 (commit 746a7ea), straight after r12's ``make signoff``, with nothing rebuilt in between,
one after the other from the same checkout:

- r13: ``signoff run signoff/acu.toml --release --out build/signoff/release_acu -j 8``, 20:09 to 21:04 UTC
- r14: ``signoff run signoff/acu_fast.toml --release --out build/signoff/release_acu_fast -j 8``, 21:04 to 21:59 UTC

The release bars allow no open item, and tb/pending is empty.

r13, acu (943 ps)
-----------------

Report: verdict PASS, release true, no check left unrun. Closing lines::

    PASS  mutants      2 of 2 items passed, 3307 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_beats_per_kcycle=1000 bench_row_updates_per_kcycle=8000 bench_uncontended_latency_cycles=14 synth_cells=40354 die_area_um2=15135 core_area_um2=14597 cell_area_um2=7858.9 wire_length_um=4.8986e+05 power_mw=107.85 period_ns=0.943 setup_slack_ns=0.1426 hold_slack_ns=0.005609 timed_endpoints=39140 exceptions=26 excepted_endpoints=340 max_delays_ns=12.943
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

r14, acu_fast (833 ps)
----------------------

Report: verdict PASS, release true, no check left unrun. Closing lines::

    PASS  sdc          21 of 21 items passed, 3294 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_beats_per_kcycle=1000 bench_row_updates_per_kcycle=8000 bench_uncontended_latency_cycles=14 synth_cells=40354 die_area_um2=15135 core_area_um2=14597 cell_area_um2=7858.9 wire_length_um=4.8986e+05 power_mw=121.17 period_ns=0.833 setup_slack_ns=0.032596 hold_slack_ns=0.005609 timed_endpoints=39140 exceptions=26 excepted_endpoints=340 max_delays_ns=12.833
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of both runs equals r12's. The checks are not applicable where the configuration lists nothing
for them (frozen, rebuilt, faults), the kit has no rules (antenna) or the design has one level (levels).

What the release runs leave open is what r12 leaves open, written in the README's list: the DRC deck on the
windows drawn (36 a run; run w1 reached 147 of 176 over 18 draws, almost none over the SRAMs), the SRAM
figures from its typical-only timing view and Liberty power (estimates), LVS traced from the GDS's metal to
the cells' pins without device extraction since the kit has no LVS deck, the SRAM taken as its LEF, hold at FF
within the margin that flat timing at a chip's top can take, and the mutant survivors 16 and 109, for which
tb/README.rst gives the reason.
