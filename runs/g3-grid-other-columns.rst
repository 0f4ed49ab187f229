g3: rail stacks up to M8 in the other net's columns
===================================================

g2 fed every rail every 5.4 um but put 22 new stack columns across the rows, and the router paid for them
in the bank stages: 450 violations in its first pass, 1,214 cells moved by route repair, and sign-off
setup slack down from +47.5 to +33.9 ps. Under each M9 strap the generator already puts a stack on every
rail of that strap's net, so a vertical signal cannot pass that column anyway, while the rails of the
other net cross it with nothing on them. In this run the stacks from a rail to its M8 strap stand there,
under the other net's M9 straps, and in each end stretch of a row longer than 2.7 um, which adds three
columns: x = 3.08 um at the west end of the rows, 74.42 um at the east end of those beside the SRAMs, and
96.61 um at the east end of those above and below them.

A rail is then fed at points 2.0 and 8.8 um apart in turn instead of every 5.4 um. On g1's placement the
flow's drop analysis gave a worst cell of 9.6 mV on VDD and 9.1 mV on VSS, between g2's 5.9 and 5.4 mV and
the 12.6 and 10.7 mV of the generator's grid alone. flow/pdn_straps.tcl is otherwise that of g2: 549
straps 0.20 um wide, 3,891 joins, and 4,989 stacks from rail to strap.

Results
-------

The layout passed the sign-off checks grid, ir, slack, electrical, routing and drc (the deck on 36 of
176 windows)::

    drop/VDD  1.1894 % (at most 3), 8.33 mV at g_bank[5].u_bank.u_sram.u_macro (95.548, 57.84)
    drop/VSS  1.3716 % (at most 3), 9.6 mV at g_bank[5].u_bank.u_sram.u_macro (95.548, 57.456)
    figures: wire_length_um=4.9764e+05 period_ns=0.943 setup_slack_ns=0.046828 hold_slack_ns=0.008554

The global router counted the doubled pads in the columns against its adjusted capacity::

    [INFO GRT-9010] 424 gcell edges exceed the adjusted capacity by 424 tracks; all have free tracks.

Most of them lie beside the columns at x = 58 to 60 and 69 to 70 um, in the bank stages. The detailed
router's first pass ended with no violation, route repair and the ECO stage had nothing to do, and the
flow's setup slack on extracted wires was +36.1 ps against the control's +37.8 ps.

===================================  ==================  ==================  ==================
Item                                 control (r06 grid)  g2                  g3
===================================  ==================  ==================  ==================
stacks from rail to M8               none                4,440               4,989
stack columns kept clear by slicing  18                  40                  21
global route over adjusted capacity  11 gcell edges      21 gcell edges      424 gcell edges,
                                                                             1 track each
detailed route, first pass           0 violations        450                 0
setup, SS, sign-off                  +47.5 ps            +33.9 ps            +46.8 ps
hold, FF, sign-off                   +7.3 ps             +8.9 ps             +8.6 ps
drop VDD, sign-off                   1.52%               1.19%               1.19%
drop VSS, sign-off                   2.59%               1.37%               1.37%
worst cell drop VDD, VSS             10.6, 18.2 mV       4.8, 4.9 mV         3.9, 3.9 mV
mean cell drop VDD, VSS              1.91, 2.00 mV       0.80, 0.82 mV       0.87, 0.87 mV
===================================  ==================  ==================  ==================

The worst standard cell is a clock buffer, clkbuf_leaf_7_clk_core at (45.90, 74.79), where g2's were
clock buffers at x = 68 um. The worst node of the block is now an SRAM's supply pin, as in g2, at the
same 8.3 and 9.6 mV, because the macro grid is that of r06. The workload gives
each SRAM 5.9 mW by its typical-only Liberty view, so the SRAM drop is an estimate.

This grid is the one committed. The flow at commit 86635bc rebuilt g3's final DEF exactly. Not run on
it: the whole sign-off (lvs, the function checks, power, clocks and the rest), and the drc deck on the
140 windows that it did not draw.
