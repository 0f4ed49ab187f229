e4 and e5: trial ECOs on release 1.3's final database
=====================================================

Both trials ran from a second clean checkout of 8924c43 on run r21's final database (15:49 to 17:02 UTC on
2026-12-25), with the stage's threads at 4. e4 is the gates-only trial of release 1.2 (tests/cases/eco_trial.patch),
e5 the register-adding trial (tests/cases/eco_register_trial.patch: a sticky credit-stall flag, cleared by
STATUS_CLEAR and by reset, ORed into the next state of the credit overflow flag). Each sign-off ran with ``--record``
and ``--only`` every check but the function group and the goals, which judge the released function.

Stage
-----

::

    e4: eco: 17 spares used, 41 nets routed again ...
        eco: cells unchanged (103937 instances with their masters, places and orientations)
        eco: clock pins unchanged (9134 pins on their released nets)
        eco: changed layers M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
        Verdict: EQUIVALENT (exit 0)
    e5: eco: register u_command.credit_stall_flag$_DFF_P_ on spare_26_flop, clocked from leaf clknet_leaf_21_clk_core
        eco: 32 spares used, 63 nets routed again ...
        eco: cells unchanged (103937 instances with their masters, places and orientations)
        eco: clock pins unchanged (9134 pins on their released nets)
        Verdict: EQUIVALENT (exit 0)

The stage's own proof of e5 paired the used spare flop with the new register by name and ended in seconds. The
hand-off read-back passed on both trials' views (``make handoff-check``).

Sign-off
--------

::

    e4  signoff/acu_eco.toml       SIGNOFF PARTIAL acu_eco (not signed off): 23 passed; not applicable: antenna,
        rebuilt, levels, faults, record; not run: design, bench, coverage, mutants, gatesim, goals
        setup_slack_ns=0.032079 hold_slack_ns=0.010895 power_mw=116.58
    e4  signoff/acu_eco_943.toml   SIGNOFF PARTIAL acu_eco_943: 8 passed (timing at 943 ps)
        setup_slack_ns=0.14208 hold_slack_ns=0.010895
    e5  signoff/acu_eco_register.toml  SIGNOFF PARTIAL acu_eco_register (not signed off): 23 passed; not
        applicable: antenna, rebuilt, levels, faults, record; not run: design, bench, coverage, mutants,
        gatesim, goals
        PASS  frozen       11 of 11 items passed
        clock_tree 0 changes, base_layers 0 changes, placement 0 changes
        setup_slack_ns=0.03107 hold_slack_ns=0.010894 power_mw=116.59

No check failed. The record of each configuration was written by these runs and is held by the record commit,
so no comparison with an earlier record was made. e5 kept clock_tree in [frozen] with no exception: the spare flop
was already a sink of the tree. The register that e5 adds is on no scan chain, and no timing view at 943 ps was
made for e5.
