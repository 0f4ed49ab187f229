r15: record run of release 1.2's layout, both grades
====================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r15`` from a clean checkout of commit 801cfad with build/ empty, in
6,555 s (03:30 to 05:20 UTC on 2026-12-25), beside the trial ECO's sign-off runs and a CI run. The layout is the
one that s10 kept and s11 rebuilt (spares, the SRAM trunk, hold margins of 15 and 12 ps): its final DEF and netlist
equal s11's byte for byte. With --record, the sign-off command wrote each grade's figures into runs/signoff.csv,
which this run renews, so its record check compared nothing. The make target ended with exit status 0: both grades
printed SIGNOFF PASS and every project check passed. It is not the closing run of release 1.2, which must compare
the record from a clean checkout and be followed by the two --release runs.

Closing lines::

    SIGNOFF PASS acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8001.3 wire_length_um=4.9935e+05 power_mw=108.4 period_ns=0.943
      setup_slack_ns=0.15937 hold_slack_ns=0.011739 timed_endpoints=39140 ...
    SIGNOFF PASS acu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=121.78 period_ns=0.833 setup_slack_ns=0.04937 hold_slack_ns=0.011739 ...
    PASS slvt_share: 10237 of 55899 cells, 18.3%
    floorplan check passed
    PASS func_ss margin_request_inputs: input delay 380 ps at 833 ps, ... worst req_valid, margin 56.31 ps
    PASS func_ss margin_req_ready: output delay 470 ps at 833 ps, ... worst req_ready, margin 20.14 ps
    PASS func_ss margin_return_outputs: output delay 470 ps at 833 ps, ... worst ret_lane_data[239], margin 18.12 ps
    handoff read-back passed
    clk_core slow: 8877 registers, insertion 226.2 to 254.7 ps, mean 237.5 ps, skew 28.4 ps
    clk_core slow: 8 memory clock pins at 149.1 to 161.7 ps
    clock report: pass
    XCHECK PASS
    SCAN SHIFT PASS: 17 chains, 9022 flops

Figures
-------

=====================================  =========================  =========================
Figure                                 r12 (release 1.1)          r15
=====================================  =========================  =========================
setup at SS, acu 943 ps                +142.6 ps                  +159.4 ps
setup at SS, acu_fast 833 ps           +32.6 ps (B2 loop)         +49.4 ps (B3 into B2, bank 6)
hold at FF, both grades and modes      +5.6 ps                    +11.7 ps
drop VDD / VSS, acu                    1.49% / 1.76%              1.19% / 1.37%
drop VDD / VSS, acu_fast               1.66% / 1.97%              1.34% / 1.55%
deepest drop at                        a clock buffer             bank 5's SRAM
power at TT, acu / acu_fast            107.9 / 121.2 mW (est.)    108.4 / 121.8 mW (est.)
placed cells                           54,553                     55,899 (756 spares)
cells at synthesis                     40,354                     40,354
SLVT share                             17.7%                      18.3%
placed utilization                     69.6%                      70.6%
cell area                              7,858.9 um2                8,001.3 um2
wire length                            489,855 um                 499,346 um
hold buffers                           4,988                      5,785
GRT overflow (gcell edges, one track)  129                        254
port margins at 833 ps                 32.3, 117.3, 62.1, 60.8    56.3, 81.1, 20.1, 18.1
clk_core insertion at SS, skew         199.5 to 247.1, 47.6 ps    226.2 to 254.7, 28.4 ps
SRAM clock pins at SS                  180.7 to 202.2 ps          149.1 to 161.7 ps
=====================================  =========================  =========================

Port margins are those of the request inputs, ret_credit, req_ready and the return outputs, from the hand-off
read-back. The registers' mean insertion rose by 21.5 ps, which the port budgets follow, so the outputs gave up
about 40 ps and the inputs gained 24 ps. The drop's deepest point moved from a clock buffer to bank 5's SRAM. DRC,
LVS, routing, bench, coverage (99.3/99.1%), mutants and the 24 gate-level items passed as in r12.

Not run in r15: the --release runs and the SRAM what-if, which equals s10's on this layout (the read into B2 misses
by 16.2 to 34.0 ps at 833 ps with the SRAM 1.5 times late).
