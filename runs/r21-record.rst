r21: record run of release 1.3's flow
=====================================

``make signoff RUN=r21 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8924c43 with build/ empty, 15:42 to
17:23 UTC on 2026-12-25, beside a CI run of the same commit and, from 15:51, the trial ECOs e4 and e5 on its final
database. The layout equals test layout t1c's (same cell, hold and repair buffer counts, same clock report).

Both grades' sign-off passed and wrote their figures to the record, which the next commit holds::

    figures: ... cell_area_um2=7713.8 wire_length_um=4.9177e+05 power_mw=103.73 period_ns=0.943
      setup_slack_ns=0.14208 hold_slack_ns=0.010895 ...
    SIGNOFF PASS acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    SIGNOFF PASS acu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks then ran. The floorplan check on the final DEF, the hand-off read-back at both periods, the
clock report at SS and FF, both grades' worst paths, the four-state reset check, the scan shift and the SRAM what-if
passed::

    PASS slvt_share: 9223 of 55405 cells, 16.6%
    PASS func_ss margin_request_inputs: input delay 380 ps at 833 ps ... worst req_opcode[0], ... margin 55.42 ps
    PASS func_ss margin_req_ready: output delay 470 ps at 833 ps ... margin 83.62 ps
    PASS func_ss margin_return_outputs: output delay 470 ps at 833 ps ... margin 60.10 ps
    handoff read-back passed
    clk_core slow: 8931 registers, insertion 211.7 to 242.6 ps, mean 227.0 ps, skew 30.9 ps
    clk_core slow: 8 memory clock pins at 142.7 to 157.0 ps
    clock report: pass
    XCHECK PASS
    SCAN SHIFT PASS: 17 chains, 9022 flops
    sram what-if: pass

The power table failed at both grades, so the target's exit status was 2::

    power table: FAIL sums disagree with the report beyond 0.5%: clock_power_mw, combinational_power_mw

The script traced the clock network back from every clock pin but the spare flops', whose clocks were tied low in
release 1.2. On the tree now, 17 leaf buffers clock spare flops alone, and the table put their 0.126 mW with the
combinational cells where sign-off counts it in the clock network. The cross-check against the report caught it.
Commit 1c11607 traces from the spare flops too, and the table then agrees with both reports. The figures below are
that script's on r21's runs. Run r24 is the closing run of the commit that carries the fix.

Results
-------

=================================== ===================== ===================== ============================
Figure                              r17 (release 1.2)     r21                   Target
=================================== ===================== ===================== ============================
logic power, acu at 943 ps          41.19 mW              36.51 mW (-11.4%)     at most 37.08 mW (-10%)
clock network, acu                  9.90 mW               6.34 mW (-36.0%)      at most 7.43 mW (-25%)
logic power, acu_fast at 833 ps     45.85 mW              40.64 mW (-11.4%)     at most 41.27 mW
clock network, acu_fast             11.03 mW              7.07 mW (-35.9%)      at most 8.27 mW
power in all, acu / acu_fast (est.) 108.40 / 121.78 mW    103.73 / 116.58 mW
setup at SS, acu / acu_fast         +159.4 / +49.4 ps     +142.1 / +32.1 ps     at least 0
hold at FF, both grades and modes   +11.7 ps              +10.9 ps              at least 10 ps
read into B2, SRAM 1.5x late, 833   -34.0 to -16.2 ps     +14.0 to +26.2 ps     no worse than -34 ps
static drop, acu / acu_fast (est.)  1.37 / 1.55%          1.37 / 1.55%          3%
placed cells, SLVT share            55,899, 18.3%         55,405, 16.6%         SLVT at most 28%
clock cells, hold and repair        1,025, 5,785, 6,694   755, 5,066, 6,712
  buffers
clk_core insertion at SS, skew      226.2 to 254.7, 28.4  211.7 to 242.6, 30.9
global-route overflow               254 gcell edges       486 gcell edges
=================================== ===================== ===================== ============================

The logic's leakage at TT fell from 0.127 to 0.108 mW, the SLVT cells' from 0.113 to 0.096 mW. No step swapped
threshold voltages for power (runs p10 and p11), so the lower SLVT share comes from the repairs alone. The worst
setup path at 833 ps is u_scan's c2 to c3 inclusive scan (+32.1 ps), and the worst hold at FF is B1 of bank 5 into
the return collector's scan input (+10.9 ps). The global-route overflow doubled, all with free tracks, and the
detailed route was clean. The route's own report was not studied for the cause.
