g2: an M8 strap over every rail, fed halfway between the M9 straps
==================================================================

On g1's placement the worst cells, clock gates and clock buffers, sat halfway between two M9 straps of
their net on rails without an M8 strap, so the straps of g1 could not reach them. The drop along a rail
grows with the square of the distance between its feed points, and M8 carries no signals, so in this run
every rail gets an M8 strap of its own net above it, and a stack from the rail up to that strap halfway
between the rail's M9 stacks. Each rail is then fed every 5.4 um instead of every 10.8 um.

Change
------

flow/pdn_straps.tcl puts a 0.20 um strap over each of the 549 rails, which leaves 0.07 um of M8 between
the VDD and VSS straps 0.27 um apart. At each of the 3,891 crossings with an M9 strap of its own net the
strap gets 6 V8 cuts on either side of the rail stack's 2. The 4,440 stacks from rail to strap stand
halfway between those crossings and in each end stretch longer than 2.7 um, with the M5 and M6 fill of
g1. The generator's part of the grid is that of r06, unchanged.

On g1's placement, with the flow's drop analysis (default activity, M9 as the source), the worst cell
fell from 12.6 to 5.9 mV on VDD and from 10.7 to 5.4 mV on VSS, and the mean cell drop from 2.5 to
1.0 mV. Stacks only in the end stretches, without those halfway, left the worst cell at 13.7 mV.

Results
-------

The layout passed the sign-off checks grid, ir, slack, electrical, routing and drc (the deck on 36 of
176 windows)::

    PASS  ir           2 of 2 items passed, 851 s
    drop/VDD  1.1899 % (at most 3), 8.33 mV at g_bank[6].u_bank.u_sram.u_macro (95.548, 92.544)
    drop/VSS  1.3721 % (at most 3), 9.61 mV at g_bank[6].u_bank.u_sram.u_macro (95.548, 92.16)

The deepest drop is now at the SRAM of bank 6, whose macro grid this run did not change. The worst
standard cells, clock buffers at x = 68 um, y = 75 um, read 4.8 mV on VDD and 4.9 mV on VSS.

===================================  =================== ==================  ==================
Item                                 control             g1                  g2
===================================  =================== ==================  ==================
M8 across the rows                   none                55 straps, 0.40 um  549 straps, 0.20 um
stacks from rail to M8               none                444                 4,440
stack columns kept clear by slicing  18                  37                  40
global route over adjusted capacity  11 gcell edges,     5 gcell edges,      21 gcell edges,
                                     11 tracks           5 tracks            21 tracks
detailed route, first pass           0 violations        230                 450
route repair                         none needed         1,009 cells moved,  1,214 cells moved,
                                                         0 left              0 left
setup, SS, flow, extracted           +37.8 ps            +3.4 ps             +8.7 ps
setup, SS, sign-off                  +47.5 ps            +29.4 ps            +33.9 ps
hold, FF, sign-off                   +7.3 ps             +8.7 ps             +8.9 ps
drop VDD, sign-off                   1.52%, memory clock 1.86%               1.19%, SRAM bank 6
drop VSS, sign-off                   2.59%, buffer 6     1.85%               1.37%, SRAM bank 6
worst cell drop VDD, VSS             10.6, 18.2 mV       13.0, 13.0 mV       4.8, 4.9 mV
mean cell drop VDD, VSS              1.91, 2.00 mV       1.85, 1.93 mV       0.80, 0.82 mV
electrical                           pass                6 slew misses       pass
===================================  =================== ==================  ==================

The control is the same flow on the same netlist with the generator's grid alone, M8 only over the
SRAMs, and its sign-off figures equal r06's. Its SRAM nodes read 8.3 mV and
9.6 mV, as in g2, under the memory clock buffer's 10.6 and 18.2 mV.

The stacks cost routing. The router's first pass left 450 violations, end-of-line keep-outs on M2 to M5
for the most part, beside the stack column at x = 64.5 um where it crosses the bank stages ("more nets
than tracks"). Route repair moved 1,214 cells and cleared them, and the ECO stage found nothing to do.
The flow's setup slack on extracted wires fell from +37.8 ps in the control to +8.7 ps, and sign-off's
from +47.5 to +33.9 ps.
