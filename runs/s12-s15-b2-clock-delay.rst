s12 to s15: B2's clock behind the SRAM's, and h1
=================================================

Layouts from the placement of release 1.2's first candidate (commit 7d00bcf, whose layout equals s10's and
r15's), each from the clock tree on, with four threads. Each was judged at global route with the sign-off
constraints, global-route parasitics and the SRAM 1.5 times late (a script on ``5_1_grt.odb``, not kept), and
s13 and s15 were routed and timed by the sign-off command's timing checks for acu_fast (``--only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) and by ``make sram-whatif``. h1 is an
isolation run for the overflow.

Cause
-----

On s10's sign-off database the worst read into B2 (bank 4, -34.0 ps in the what-if) and bank 4's B2 forwarding
loop end at the same register through the same ALU gates. The read reaches the forwarding select about 200 ps
after B2's own data, since the SRAM's read takes 327 ps in the what-if against 99 ps for B2's flop, while the SRAM
clock leads B2's by only about 50 ps once the early derate of B2's 270 ps clock path is counted. The loop shares
its clock path with its capture and gets 37 ps of that back as reconvergence pessimism, and the read, whose clock
leaves the port on a trunk of its own, gets none. The paths out of B2 keep 111 ps or more in every bank, so B2's
registers can be clocked later without moving the SRAM's clock again.

Changes
-------

=====  =========================================================================================================
Run    What changed, against 7d00bcf
=====  =========================================================================================================
h1     hold margin 10 ps in the flow (release 1.1's), to test whether the hold buffers cause the overflow
s12    two BUFx2_ASAP7_75t_R after each bank's B2 clock gate (about 42 ps)
s13    s12, and the layout takes the SRAM's delays 1.5 times late from the clock tree on (SRAM_DELAY_DERATE)
s14    s13 with B2's registers at the scan ports moved onto the clock gate's output
s15    s13 with BUFx2_ASAP7_75t_L (about 27 ps), committed as 4125330 and taken back by 6564088
=====  =========================================================================================================

Results
-------

=====  ==========  ============ ============================= ==========================================
Run    Overflow    Hold         Read into B2, SRAM 1.5x       Outcome
       (gcell      buffers to   (ps, eight banks)
       edges)      global route
=====  ==========  ============ ============================= ==========================================
s10    254         5,785        -34.0 to -16.2 (sign-off)     release 1.2 candidate, r15
h1     327         4,453        not timed                     fewer hold buffers, no less overflow
s12    422         5,596        -37.4 to +0.4 (global route)  the repair spent the delay
s13    357         6,282        +23.0 to +29.7 (global route) port skew over its bar at sign-off
s14    1,265       not ended    not timed                     hold repair failed, dropped
s15    382         5,968        +27.5 to +44.7 (sign-off)     every timing check and the what-if pass
=====  ==========  ============ ============================= ==========================================

In s12 the delay alone moved B2's clock from 277 to 285 ps to 319 to 329 ps, but the repair, which saw the read
with the SRAM only 1.1 times late, left bank 3's read slower (-37.3 ps against -21.2 ps at s10's global route),
as in s7. With the SRAM's delays 1.5 times
late from the tree on (s13) the repair after the tree removed 656 buffers and inserted 1,391, close to s4's 660
and 1,266 (s5, the same derate without B2's delay: 4,082 and 5,924), and the read kept 23 ps or more in every bank
at global route. Routed, s13 failed sign-off's port skew at SS, 44.15 ps against a bar of 41.65 ps: three of B2's
registers begin or end scan chains, so they count as port registers, and they sat 44 ps after the registers' mean.

s14 moved those three onto the clock gate's own output. That skipped the three buffer levels of the gated tree as
well as the delay, so they were clocked about 140 ps early, hold into their chain neighbours missed by 173 ps, and
global route failed. It was dropped as a wrong design, not a finding about the layout.

s15 takes a smaller delay, two LVT buffers. Its sign-off timing passed 8 of 8 checks, with the port skew at
33.7 ps against 41.65 ps::

    PASS  clocks       16 of 16 items passed, 622 s
    SIGNOFF PARTIAL acu_fast (not signed off): 8 passed; not run: lock, design, bench, ...

and the what-if, repeated by ``make sram-whatif`` on that run::

    bank  sign-off  what-if  sign-off  what-if  sign-off  what-if  sign-off  what-if      rclk  b2 mean
    0       +115.9    +28.7    +141.8   +116.8    +121.3   +121.3     +29.0    +29.0     158.0    291.9
    4       +131.9    +44.7    +141.0   +116.0    +124.3   +124.3     +35.1    +35.1     162.1    294.7
    6       +114.7    +27.5    +152.3   +127.3    +134.2   +134.2     +27.0    +27.0     162.9    297.6
    sram what-if: pass

The SRAMs now lead B2's registers by about 130 ps at SS (153 to 167 ps against 292 to 300 ps). The paths into
the SRAM keep 116 ps or more in the what-if, and hold from and into the SRAM at FF 116 and 27 ps.

Not sound in these runs: s13's and s15's sign-off timing runs were started from a shell that still carried
SRAM_DELAY_DERATE, and the constraints read it, so those runs took the SRAM's delays 1.5 times late. Their setup
figures (s13 +13.0 ps, s15 +27.5 ps) are therefore what-if figures, not sign-off's. The make targets unset the
variable for sign-off, and the trial ECO's sign-off on the same layout (below) gives sign-off's own figures. The
what-if table above was made by the make target and is sound.


Overflow
--------

h1 put 4,453 hold buffers in place of 5,785 and overflowed 327 gcell edges, more than s10's 254, so the extra
hold buffers are not shown to cause the overflow either (nor the spares, run s3). Across these runs the final
figure moved between 254 and 422 with small changes, and in s15 the power recovery after repair raised it from
261 to 382. Every overflowed edge is over by one track with free tracks left, and the detailed router left no
violation in s13 or s15.

r20 and the trial ECO e3 on it
------------------------------

r20 was ``make signoff RUN=r20`` from a clean checkout of 4125330, started at 08:02 UTC. Its layout equalled s15's
(DEF and netlist byte-identical), and its sign-off and hand-off constraints took the SRAM 1.1 times late. Beside it,
the trial ECO ran on r20's final database (e3): the stage used 17 spares, routed 40 nets again, changed no cell and
M1 to M7 and V1 to V6, and proved its netlist equal to the patched RTL. Its sign-off passed every check that it ran::

    PASS  record       14 of 14 items passed, 0 s
    figures: ... cell_area_um2=8045.5 wire_length_um=5.0353e+05 power_mw=121.95 period_ns=0.833
      setup_slack_ns=0.033734 hold_slack_ns=0.01212 ...
    SIGNOFF PARTIAL acu_eco (not signed off): 24 passed; not applicable: antenna, rebuilt, levels, faults; not run:
      design, bench, coverage, mutants, gatesim, goals
    SIGNOFF PARTIAL acu_eco_943 (not signed off): 8 passed; ... setup_slack_ns=0.14373 hold_slack_ns=0.01212

So sign-off's own setup at 833 ps on this layout is +33.7 ps (r15: +49.4 ps), hold +12.1 ps.

``make handoff-check`` on e3's views then failed at 833 ps::

    FAIL func_ss margin_request_inputs: input delay 380 ps at 833 ps, uncertainty 28, insertion 298.27 ps;
      worst req_valid, margin -8.52 ps
    PASS func_ss margin_req_ready: ... insertion 133.89 ps; worst req_ready, margin 7.66 ps
    PASS func_ss margin_return_outputs: ... worst ret_lane_data[112], margin 8.60 ps

The read-back counts each input's budget from the late end of the view's insertion range, since the view gives no
mean, and B2's delayed registers now set that end, about 57 ps after the registers' mean. r15's views gave 56.3 ps
for the request inputs. r20 would have failed its own read-back in the same way, so it was stopped during its
sign-off of acu (08:47 UTC), and the change was taken back (review row R38). Release 1.2 is built from 7d00bcf's flow.
The what-if of s15 and the sign-off figures above stand for a later release, which needs a read-back that counts
from the mean or a delay that keeps the insertion range, and a closing run of its own.
