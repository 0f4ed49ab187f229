r03: routed layout, ECO and the first full sign-off
===================================================

The flow from the netlist of r01 through placement, clock tree, global and detailed routing, the ECO
stage, fill, GDS and views, then the sign-off command and the project's own checks, all by ``make
signoff`` on the scripts of commit 24630e0 with the changes below.

Shorts under the M9 straps
--------------------------

The first routed layout left three M4 shorts at x = 72 um, y = 112 to 120 um, which neither three
rounds of route repair nor a rip-up of the six nets cleared::

    violation type: Short
        srcs: net:_38214_ net:net16629
        bbox = (71.9170, 115.3920) - (72.0650, 115.4160) on Layer M4

The nets end on the D and SI pins of locked SDFHx1 flops (b3_new, dl3_prefix) that the slice script
had put at x = 71.55 um. Those pins lie at x = 71.83 to 72.14 um, right under the via stack from the
rails to the VDD strap at x = 71.88 um (cuts and pads at x = 71.80 to 71.96 um). Route repair moves only
unlocked cells, so the router never found a way in. The slice script now keeps every sliced flop two
sites clear of each of the 18 stack columns. The router then finished in its first pass with no
violation, and route repair had nothing to do.

Other changes
-------------

- global_connect after the scan port buffers and the memory clock buffers (84 supply pins on no net).
- The SRAMs of a column stand four rows apart, so that their M4 obstructions and supply pins no longer
  meet.
- Repair before detailed routing aims 25 ps beyond the clock (SETUP_SLACK_MARGIN). The estimate on
  global routes read the bank loop 20 to 23 ps better than extraction and sign-off.
- The ECO stage repairs setup and hold on extracted wires, reroutes what it touches and fails on any
  router violation left. On this layout it found nothing to repair. Run on the first layout it ripped
  up the shorted nets, left two faults and stopped at extraction, since their cause was placement.
- The scan stitch put a flop that is not a synchronizer's first stage at the end of each chain; two
  first stages side by side (u_ahb.response) had ended chain 16 on one. A tie net that carried the
  name scan_out[0] is renamed, since in the written netlist it joined the port again (sign-off's
  structure and equivalence checks failed on it).
- The memory clock buffers stand 6 um west of the memories. At 3 um, at the rows' east end, the buffer of
  bank 6 drew the deepest VSS drop (2.92%).

Results
-------

=================================== ========================  ========================
Item                                First routed layout       This run
=================================== ========================  ========================
detailed route                      169 violations, 11.5 min  0 violations, 42 s
                                    of repair, 3 shorts left
global route over adjusted capacity 64 gcell edges            3 gcell edges, by 1 track
supply pins on no net               84                        0
setup, SS, sign-off                 -9.9 ps (10 endpoints)    +32.9 ps
hold, FF, sign-off                  +4.6 ps                   +7.1 ps
port skew, sign-off                 29.7 ps                   25.2 ps
static drop, VDD and VSS            not run                   1.69%, 2.48%
placed cells, utilization           55,086, 69.3%             54,751, 69.4%
SLVT share                          11.3%                     11.9%
=================================== ========================  ========================

Setup by stage (flow's own timing, SS): +45 ps after the tree's repair, +38 ps on global routes, +18.8
ps on extracted wires; hold at FF +10.0 ps on global routes and +7.3 ps extracted.

The sign-off run failed on bench (the reset tests: a core reset takes 4 cycles against the bench's 3),
mutants (no mutant run while that test fails), gatesim (the synthesized netlist returns a beat with
none in flight at cycle 2, the final one wrong data from unwritten words), drc (18 markers of M6.W.2,
below) and record (runs/signoff.csv has no row yet). Every other check passed; antenna, frozen,
rebuilt, levels and faults had nothing to judge.

The M6.W.2 markers are the M6 pads, 0.966 um tall, of the via stacks from the memory grid's M5 straps to
its 1 um M8 straps, where M6 allows 0.64 um across its direction. The grid now puts at most four rows of
cuts in those stacks, which leaves pads of 0.40 um. That change came after this run. A layout built
with it passed sign-off's drc (36 of 176 windows) and routing checks, with extracted setup +37.8 ps and
hold +9.1 ps in the flow; its slack, drop and the other checks were not run.
