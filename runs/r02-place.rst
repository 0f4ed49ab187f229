r02: placement on the designed floorplan
========================================

The flow through placement at commit 97f032f on the netlist of r01: outline from the synthesized
area at 56% and an aspect of 1.5, SRAM columns at the east edge, bit-ordered west pins, the grid,
scan swap, the slice script, global placement, scan stitching and detailed placement.

Results
-------

==============================  =========================================
Item                            Figure
==============================  =========================================
core                            98.658 x 147.960 um, 56.0% at the start
placed utilization              63.8%
sliced flops                    6,272 fixed in 32 bands, none outside
scan chains                     16 of 554 or 555 flops, one of 145 (hclk)
setup, SS, ideal clocks         +9.1 ps, TNS 0
hold, SS, ideal clocks          +6.1 ps
global route trial              594 gcell edges over the adjusted capacity,
                                none over the physical tracks
==============================  =========================================

The worst endpoints are the bank loop (SRAM read data, forward select and ALU into b2_new, +9 ps),
then c3_incl (+17 ps), r2_result (+20 ps), c1_incl and c2_incl (+20 ps). Placement wires cost the
bank loop about 140 ps against the same path without wire estimates.

Decisions
---------

The scan swap destroys and recreates each flop, and four hold false paths on crossing registers were
lost with them. The swap now reads the constraints again, and the placed-design check times a fresh
session from the committed constraints.

The grid generator keeps every rail's via stack to M9 about 0.5 um from any M8 strap, whatever its
net, so full-width M8 straps left the rails under them unconnected and the grid failed with PDN-0179
(unable to repair all channels, after 28 PDN-0178 warnings on M2). The grid therefore has M9 straps
joined to the rails by stacked vias across the core, and M8 straps only over the SRAMs in their macro
grid. Moving the M9 offset from 2.0 to 4.0 um put both nets over each SRAM column, which an earlier
grid had missed for the outer column's VSS pins (PSM-9098). M8 straps across the core remain open.
