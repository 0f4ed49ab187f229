s1 to s10: spare cells, the SRAM clock and the hold margin
==========================================================

Layouts towards release 1.2, from release 1.1's RTL, netlist and outline. Each was judged at global route
(the flow's report and ``make timing-classes`` on ``5_1_grt.odb``), and those that looked closed were routed
and timed by the sign-off command's timing checks for acu_fast (``signoff run signoff/acu_fast.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, SIGNOFF PARTIAL, 8 of 8 passed in each
case) and by ``make sram-whatif``. Release 1.1's closing run r12 is the reference. Every run used four threads
for the layout. Drop, power, DRC, LVS and the function checks were not run on these layouts; the closing run of
release 1.2 runs them.

Changes
-------

=====  =========================================================================================================
Run    What changed, against the run before
=====  =========================================================================================================
s1     spares on a 6 x 9 grid over the whole standard-cell area; hold margins 15 ps in the flow and 12 ps in the
       routed repair (were 10 and 5); the SRAM's delays and checks 1.5 times late in the flow; the SRAMs meant to
       hang on a trunk from the clock port, which a name match left unused (the trunk buffer drove nothing)
s2     SRAM checks alone 1.5 times late in the flow; the trunk's name match mended, so all eight SRAMs hang on it
s3     s2 without spares, from s2's placement before the spares (an isolation run)
s4     the spare grid ends at the bank stages' first column (three quarters of the band width)
s5     s4 with the SRAM's delays 1.5 times late in the flow as well
s6     a second trunk buffer at the middle of the memory column; SRAM delays and checks 1.4 times late in the flow
s7     s6's trunk with the SRAM's checks alone 1.5 times late in the flow
s8     s7's routed database through the routed repair with the SRAM's delays also 1.5 times late
s9     s7's placement, the trunk buffer at the clock port, a buffer each for rclk and wclk, s8's routed repair
s10    s4's routed database through s8's routed repair (kept)
=====  =========================================================================================================

Global route and route
----------------------

=====  =============  =================  ==========================  ============================================
Run    GRT overflow   GRT worst setup    routed repair, setup/hold   outcome
       (gcell edges)  (flow's view, ps)  (flow's view, ps)
=====  =============  =================  ==========================  ============================================
r12    129            +17.2              +32.6 / +5.6 (sign-off)     release 1.1
s1     676            -282.8             not routed                  stopped in detailed route
s2     366            -156.0             -14.0 / +13.4               not timed
s3     363            -42.2              not routed                  isolation run only
s4     254            +29.9              +31.1 / +12.6               timed (below)
s5     497            -147.8             -42.3 / +12.5               dropped
s6     451            -214.6             not timed                   dropped
s7     254            -39.5              +10.8 / +13.6               timed (below)
s8     254            -39.5              -47.3 with the SRAM 1.5x    timed (below)
s9     445            +32.0              repair left 1 violation     the ECO stage failed its route check
s10    254            +29.9              -37.2 with the SRAM 1.5x    timed (below), kept
=====  =============  =================  ==========================  ============================================

In s1 and s2 the worst paths at global route were the B2 forwarding loops, with a flop's output net of two loads
estimated at 34 fF: its global route ran from y = 2 to y = 50 um and back around the crowded east ends of the bit
bands, where the overflow lies (x = 60 to 70 um in r12 and in every run here). The detailed router routed those
nets short, so the routed slack was 150 ps better than the global-route estimate. s4 keeps the spares west of the
bank stages and came out of global route with +29.9 ps. The isolation run s3, without spares, overflowed no less
than s2, so the overflow that remains is not shown to come from the spares. It stays at 254 gcell edges, each
over by one track with free tracks left, against r12's 129. The other difference from r12 is about 800 more
hold buffers, most of them in the bank and return columns. The detailed router left no violation in s4, s7,
s8 and s10.

With the SRAM's delays 1.5 times late from placement on (s5, and s6 at 1.4), the repair after the clock tree
removed 3,100 to 4,100 buffers and inserted 4,600 to 5,900 (660 and 1,266 in s4), and the route overflowed.
Taken late only in the repair on extracted wires (s8, s10), the same factor resized cells and buffered about
100 nets, and the route stayed clean.

Sign-off timing at 833 ps
-------------------------

=================================  ===============  ===============  ===============  ===============  ===============
Figure                             r12              s4               s7               s8               s10
=================================  ===============  ===============  ===============  ===============  ===============
setup at SS                        +32.6            +42.0            +21.1            +4.8             +49.4
hold at FF                         +5.6             +11.6            +12.4            +14.1            +11.7
read into B2, sign-off             +48.3 .. +64.8   +43.0 .. +72.0   +27.3 .. +78.2   +49.3 .. +78.8   +53.2 .. +71.0
read into B2, SRAM 1.5x            -38.9 .. -22.4   -44.2 .. -15.2   -59.9 .. -9.0    -37.9 .. -8.4    -34.0 .. -16.2
into the SRAM, SRAM 1.5x           +52.5 .. +221.5  +135.4 .. 166.2  +128.3 .. 178.3  +128.0 .. 176.3  +136.1 .. 167.1
hold from / into the SRAM, FF      +167 / +26       +139 / +18       +122 / +29       +122 / +29       +140 / +17
SRAM rclk, SS                      197 .. 221       160 .. 175       151 .. 169       151 .. 169       161 .. 176
B2 mean clock, SS                  236 .. 247       267 .. 273       266 .. 272       266 .. 272       267 .. 273
placed cells (spares included)     54,553           55,899           57,148           57,148           55,899
SLVT share                         17.7%            18.3%            17.5%            17.5%            18.3%
hold buffers                       4,988            5,785            6,659            6,659            5,785
=================================  ===============  ===============  ===============  ===============  ===============

All in ps; each grade's figures at 943 ps are 110 ps higher in setup and equal in hold. s10's placed cells and
hold buffers are s4's (the routed repair resized cells in place). The trunk clocks the SRAMs 35 to 45 ps earlier
than r12's leaf feed, and the tree now reaches B2 about 25 ps later, so the SRAMs lead B2 by about 100 ps (24 to
47 ps in r12). The read into B2 did not gain that lead: where it no longer bound, the repair left it slower, and
at sign-off it kept about what it had in r12.

What was not reached
--------------------

The read into B2 with the SRAM's delays and checks 1.5 times late still misses at 833 ps in every bank, by 16 to
34 ps in s10 (r12: 22 to 39). Four attempts were made: an earlier clock for the SRAMs (s4, and s7 and s9 with a
second trunk buffer, a trunk buffer at the port and a buffer for each clock pin, which gained another 10 to 25 ps
of lead), the flow taking the SRAM's delays late from placement on (s5, s6, which overflowed the route and missed
setup), and the routed repair taking them late (s8, s10, which gained 5 to 20 ps in the worst banks). The cause is
the read path itself: the SRAM's 218 ps of typical read delay becomes 327 ps in the what-if, and about 600 ps of
logic from the SRAM through the bank's ALU into B2 must then fit with the lead that the clock distribution gives.
The paths into the SRAM keep 136 ps or more in the same what-if, so a later step could clock the SRAMs earlier
still, with a tree branch of its own closer to the root, together with the routed repair. The what-if is not a
sign-off figure, and every sign-off figure above passes.

Hold at FF reached +11.7 ps in s10 (aim 10), for about 800 more hold buffers than r12.
