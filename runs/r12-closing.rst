r12: closing run of release 1.1, both grades
=============================================

``make signoff RUN=r12`` from a clean checkout of commit 746a7ea with build/ empty, in 7,109 s (18:10 to 20:09
UTC on 2026-12-24; the layout from synthesis to the hand-off views took 6 minutes, each grade's sign-off about
53 minutes). Without --record, so the sign-off command's record check compared each grade's figures with
runs/signoff.csv, which run r11 wrote. The make target ended with exit status 0: both grades printed SIGNOFF
PASS and every project check passed.

The layout equals r11's: the final DEF, netlist, LEF, SPEF and Liberty views are byte-identical, and the GDS
has the same geometry (KLayout's LayoutDiff found the two equal; the files differ only in their time stamps).
The hand-off MANIFEST names run r12 at commit 746a7ea.

Closing lines of the report::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_beats_per_kcycle=1000 bench_row_updates_per_kcycle=8000 bench_uncontended_latency_cycles=14 synth_cells=40354 die_area_um2=15135 core_area_um2=14597 cell_area_um2=7858.9 wire_length_um=4.8986e+05 power_mw=107.85 period_ns=0.943 setup_slack_ns=0.1426 hold_slack_ns=0.005609 timed_endpoints=39140 exceptions=26 excepted_endpoints=340 max_delays_ns=12.943
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_beats_per_kcycle=1000 bench_row_updates_per_kcycle=8000 bench_uncontended_latency_cycles=14 synth_cells=40354 die_area_um2=15135 core_area_um2=14597 cell_area_um2=7858.9 wire_length_um=4.8986e+05 power_mw=121.17 period_ns=0.833 setup_slack_ns=0.032596 hold_slack_ns=0.005609 timed_endpoints=39140 exceptions=26 excepted_endpoints=340 max_delays_ns=12.833
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS slvt_share: 9671 of 54553 cells, 17.7%
    PASS bands: 6272 sliced flops, 0 outside their band or not fixed
    PASS scan_chains: 17 chains on clk_core hclk, 0 faults
    PASS scan_coverage: 9022 of 9022 scan flops on a chain
    floorplan check passed
    PASS func_ss margin_request_inputs: input delay 380 ps at 833 ps, uncertainty 28, insertion 254.27 ps; worst req_valid, margin 32.33 ps
    PASS func_ss margin_return_outputs: output delay 470 ps at 833 ps, uncertainty 28, insertion 167.94 ps; worst ret_lane_data[239], margin 60.79 ps
    clk_core slow: 8877 registers, insertion 199.5 to 247.1 ps, mean 216.0 ps, skew 47.6 ps
    clock report: pass
    XCHECK PASS
    SCAN SHIFT PASS: 17 chains, 9022 flops

The floorplan check passed all its items (outline, aspect 1.4997, 56.0% at the start, SLVT share, memory
columns and halos, pin edges, layers and order, bands, 17 scan chains of 554 or 555 flops and one of 145). The
hand-off read-back passed at both periods, with the port margins at SS of 142.3, 227.3, 172.1 and 170.8 ps at
943 ps and 32.3, 117.3, 62.1 and 60.8 ps at 833 ps (request inputs, ret_credit, req_ready, return outputs).

Figures
-------

Every figure equals r11's, which the record check confirmed item by item (18 of 18 in each grade).

==========================================  =========================  =========================
Figure                                      acu, 943 ps                acu_fast, 833 ps
==========================================  =========================  =========================
setup at SS, func                           +142.6 ps                  +32.6 ps
worst setup path                            B2 loop, bank 5            B2 loop, bank 5
hold at FF, func and shift                  +5.6 ps                    +5.6 ps
scan shift setup at SS                      +7,255.0 ps                +7,255.0 ps
clk_core port skew at SS (bar)              31.1 ps (47.2)             31.1 ps (41.7)
drop VDD, VSS (estimate)                    1.49%, 1.76%               1.66%, 1.97%
power on test=workload, TT (estimate)       107.9 mW                   121.2 mW
==========================================  =========================  =========================

Both grades: 40,354 cells at synthesis, 54,553 placed, cell area 7,858.9 um2, wire length 489,855 um, 0 router
violations, coverage 99.3% of lines and 99.1% of branches, mutants 28 of 30 and 19 of 20 (survivors 11, 16 and
109), 24 of 24 gate-level items, 0 DRC markers beyond the stock rules on the 36 windows drawn, LVS and routing
pass, 14 cycles of latency and 8,000 row updates per 1,000 cycles.

What r12 leaves open is what r11 left open: the README's list of open items.
