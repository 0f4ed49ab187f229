r16: --release run of acu_fast on r15's build
=============================================

``signoff run signoff/acu_fast.toml --release`` on the build of run r15 (clean checkout of 801cfad, with the
runs/signoff.csv that r15 wrote, which commit cf37216 carries), 05:21 to 06:12 UTC on 2026-12-25. It is an early
check of the release bars on release 1.2's layout, not the release run of the release commit, which follows that
commit's closing ``make signoff``. Closing lines::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives release true and no check unrun. The record check compared all 18 figures with r15's. The
same run for acu was not made.
