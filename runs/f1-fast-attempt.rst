f1: first attempt at 833 ps, closed
===================================

Layout of the working tree that commits 45bd39c and 318b162 then took in, built in its own folder with the
core clock at 833 ps from synthesis on, and judged at placement, at global route and by the sign-off
command's timing checks for acu_fast. The RTL is release 1.0's.

What changed
------------

============================ ==================================================================================
Change                       Reason from r10
============================ ==================================================================================
constraints at 833 ps        synthesis, placement, repair and the ECO all aim at the faster grade
synthesis at high effort     at 833 ps it met the clock on its layout estimate with 10 ps to spare, 40,362 cells
                             and 8,115 um2, where the default effort missed by 1 ps with 41,698 cells
SRAM clock two buffers       the SRAM clock arrived 27 ps after B2's registers; the read into B2 was the worst
below the port               class (446 endpoints, -63.2 ps), and the paths into the SRAM had 165 ps to spare
router called again in place the first call stopped with 350 violations at the band ends (below)
============================ ==================================================================================

Cell choice was left to the repair, whose Vt list already held SLVT. No stage was added, so the RTL, the
latency and the bank pipeline stay as they are.

Placement and global route
--------------------------

At placement, with ideal clocks and placement parasitics, 362 of 19,570 endpoints were below 0 at 833 ps,
worst -86.1 ps (241 of them SRAM to B2, worst -51.7 ps). The tree and the repair after it closed them. At
global route the flow's report gave a worst setup slack of +17.2 ps, and ``scripts/timing_classes.tcl`` on
the global-route database found no endpoint below 0 and 45 below 25 ps (42 SRAM to B2, worst +14.8 ps, and
3 in the B2 loop, worst +23.4 ps).

Global routing ended with 129 gcell edges over the adjusted capacity by one track each, all with free
tracks, against 424 in r08. The detailed router takes such edges as they are, and routed clean (below), so
that overflow was left.

Detailed route
--------------

The router's first call stopped with 350 violations after four rounds, and its report named the places::

    Violations left: 90 Lef58EolKeepOut on M2, 45 Lef58EolKeepOut on M4, 42 Lef58SpacingEndOfLine on M2, ...
      16 at ( 60.50 54.74 ) - ( 61.44 56.16 ): more nets than tracks
      16 at ( 60.61 95.45 ) - ( 61.54 96.38 ): more nets than tracks
      Cells under those on the low layers: 29 OA332x1_ASAP7_75t_R, 6 OA331x1_ASAP7_75t_R, 6 SDFHx1_ASAP7_75t_R

These are the east ends of the bands, where one-hot selects of OA332x1 and AND5x1 cells stand 46 to a
3 x 2 um box. The route repair of release 1.0, which gives the cells at each marker two sites of room and
routes their nets again, made it worse: 837 after its first round and 1,001 after its second, when the run
was stopped. The same global route, routed again from its database with a second router call and no cell
moved, went from 369 to 142 and then 0 in two rounds. ``flow/route_repair.tcl`` now makes that second call
first. With it, f1's route was run again from global route: the second call cleared the 350, and the route
repair's own rounds found nothing left.

Sign-off timing
---------------

The ECO found no setup or hold endpoint to repair. ``signoff run signoff/acu_fast.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` passed all eight (SIGNOFF
PARTIAL, 8 passed, in 11.5 minutes)::

    func SS  worst max +0.032596 ns   worst min +0.027812 ns
    func FF  worst max +0.217662 ns   worst min +0.005609 ns
    shift SS worst max +7.254981 ns

Setup endpoints below 60 ps at SS, by stage (``scripts/timing_classes.tcl`` on the sign-off database)::

    endpoints 19570, under 60 ps 476, worst 32.6 ps
    bank.b2 -> bank.b2          135   32.6    the B2 forwarding loop, now the limit
    sram -> bank.b2             100   48.3    estimate, through the SRAM
    sorter.s3 -> scan.c1         79   39.5
    return.r1 -> return.r2       49   43.4
    scan.c2 -> scan.c3           35   41.7
    scan.c1 -> scan.c2           35   42.0
    return.dl3 -> return.r2      33   51.6

===================================  ================  ===============
Figure                               r10 (r08 layout)  f1
===================================  ================  ===============
setup at SS, 833 ps                  -63.2 ps          +32.6 ps
failing endpoints                    1,082             0
hold at FF                           +8.6 ps           +5.6 ps
placed cells                         54,621            54,553
SLVT share                           12.2%             17.7% (9,671)
request input margin at 833 ps       -19.1 ps (der.)   +32.3 ps
===================================  ================  ===============

The request input margin of r10 is r08's 90.9 ps less the 110 ps by which the period shrank, derived and not
timed. f1's margins at 833 ps, from the hand-off read-back: request inputs 32.3 ps, ret_credit 117.3 ps,
req_ready 62.1 ps, return outputs 60.8 ps.

SRAM clock
----------

The SRAM's clock buffer was meant to bring the SRAMs about 100 ps ahead of the registers. Measured on f1's
sign-off database, it did not: the tree has two buffers from the port to a leaf, and the SRAMs' clock arrives
with B2's registers::

    clk_core (in) 20.6, clkbuf_0 55.6, clkbuf_leaf_3 103.3, memory_clock_buffer_0 190.3, rclk 199.9 ps
    B2's capture clock (b2_new[31]) 201.6 ps

=====  =============  ============  ==============  ==============  ===============================
Bank   read into B2   into SRAM     hold from SRAM  hold into SRAM  read into B2, SRAM 1.5x late
       SS setup       SS setup      FF              FF              SS setup (what-if)
=====  =============  ============  ==============  ==============  ===============================
0      +52.5          +114.9        +167.4          +28.4           -34.7
1      +48.3          +169.9        +172.8          +25.9           -38.9
2      +53.2          +102.9        +188.5          +31.8           -34.0
3      +50.8          +77.5         +191.6          +42.9           -36.4
4      +48.4          +93.1         +176.7          +32.4           -38.8
5      +51.5          +181.5        +178.0          +30.4           -35.7
6      +52.1          +93.6         +199.6          +30.3           -35.1
7      +64.8          +246.5        +193.1          +45.3           -22.4
=====  =============  ============  ==============  ==============  ===============================

All in ps at 833 ps. The read path's 111 ps gain over r10 thus came from the 27 ps by which the SRAM no longer
lags B2, and from synthesis and repair at 833 ps. The last column is a what-if, not a sign-off figure: with the
SRAM's delays and checks taken 1.5 times late, about what the kit's own cells lose from TT to SS, the read into B2
misses at 833 ps. The SRAM has only a typical view, and the constraints allow 10% for that. The paths into the SRAM
keep 52 to 222 ps in the same what-if, so there is room to clock the SRAM earlier.

The floorplan check on f1's final DEF first failed its three scan items on chain 9. Hold repair had put six
buffers between scan_in[9] and the chain's first flop, and the check followed a chain through six at most.
It now follows up to twelve, and then passed every item. Drop and power were not run on f1, since r11
rebuilds the same layout and runs every check.
