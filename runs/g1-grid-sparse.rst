g1: M8 straps over one rail in twenty
=====================================

The grid of r04 has M1 and M2 rails, M9 straps 1.0 um wide at a pitch of 10.8 um per net, stacked vias
from the rails to M9, and M8 only over the SRAMs. The specification puts power on M8 and M9, and M8
straps across the rows had failed in the grid generator (r02). This run finds why and adds M8 straps
over one rail in twenty of each net.

Cause
-----

The generator drops a stacked via from M2 to M9 where its path through M8 comes within about 0.5 um of
an M8 strap, although a stack of the strap's own net would merge with the strap. With one VDD strap
across the rows on its own, centred on a VDD rail, the VDD rails within 0.54 um of its centre lost their
stacks at every width tried, down to 0.04 um, and from 0.30 um on the VSS rails beside them too. Channel
repair then stopped::

    width 0.04:  [WARNING PDN-0178] Remaining channel (1.0800, 5.1210) - (76.9500, 6.2190) on M2 for nets: VDD
    width 0.30:  [WARNING PDN-0178] Remaining channel (1.0800, 4.8510) - (76.9500, 6.2190) on M2 for nets: VDD, VSS
    width 0.60:  [WARNING PDN-0178] Remaining channel (1.0800, 4.0410) - (76.9500, 6.4890) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

No option moved that keep-out. The same 0.20 um strap left the same channel, and PDN-0179, with
add_pdn_connect -max_rows 1, -dont_use_vias, -split_cuts {M8 0.5}, -fixed_vias {VIA78 VIA89}, -ongrid
{M8}, -min_width_layers {M8}, with no -cut_pitch or no -max_columns, with add_pdn_stripe -snap_to_grid,
-extend_to_boundary or -starts_with POWER, and with define_pdn_grid -obstructions {M8}. The stack itself would be legal,
since a strap narrower than 0.5 um needs 0.04 um of M8 spacing, and a stack of the strap's own net merges
with it. Building the grid first and adding the M8 straps in a second run of the generator failed the
other way round: the new straps were cut back by the same keep-out around every stack's M8 pad, and only
five pieces over the SRAM columns were left.

Change
------

The generator builds its rails, M9 straps, stacks and memory grids as before, and flow/pdn_straps.tcl
then adds the M8 straps from the design's own shapes. Each strap is 0.40 um wide and centred on a rail of
its own net, so it takes in that rail's stack pads and keeps 0.05 um from the M8 pads of the stacks
0.27 um away on the other net's rails. A VDD and a VSS strap come every 5.4 um (20 rows), 55 in all.
At each M9 strap of its net a strap gets 22 V8 cuts on the 0.114 um pitch of the rail stack's two. The
rail under it gets a stack up to M8 halfway between joins and in each end stretch over 2.7 um, copied
from one of the generator's stacks (389 joins, 444 stacks).

The first layout left 888 RECTONLY markers on M5 and M6, one pair per new stack. The generator squares
off the pads of its stacks on M5 and M6 with fill shapes (138 x 54 and 168 x 54 nm), and the script had
copied only the vias. It now copies the fill as well, and the figures below are from that layout.

Results
-------

=================================== ===============================  ===============================
Item                                r04 (no M8 across the rows)      g1
=================================== ===============================  ===============================
global route over adjusted capacity 3 gcell edges, by 1 track        5 gcell edges, by 5 tracks
detailed route, first pass          0 violations                     230, none after route repair
setup, SS, sign-off                 +47.5 ps                         +29.4 ps
hold, FF, sign-off                  +7.3 ps                          +8.7 ps
static drop, VDD                    1.52%                            1.86%, clkbuf_0__09585_
                                                                     (66.26, 74.79)
static drop, VSS                    2.59%, memory clock buffer of    1.85%, clkbuf_leaf_8_clk_core
                                    bank 6 (73.71, 107.46)           (63.13, 74.52)
sign-off checks                     all pass                         grid, ir, slack, routing, drc pass;
                                                                     electrical fails
=================================== ===============================  ===============================

The two layouts differ in placement and clock tree, so their drops differ more than their grids do. On
g1's own placement, with both grids built on it and the flow's drop analysis (default activity, M9 as
the source), the worst cell drop stayed at 12.6 mV on VDD and 10.7 mV on VSS with and without the
straps, and the mean cell drop fell from 2.47 to 2.32 mV and from 2.61 to 2.45 mV. The worst cells are
clock gates halfway between two M9 straps, on rails that have no M8 strap.

The router's first pass left 230 violations, mostly end-of-line keep-outs on M2 to M4 where the new
stack columns at x = 64.5 and 66.5 um cross the bank stages ("more nets than tracks"). Route repair gave
1,009 cells room and cleared them. The electrical check then failed on slew at SS::

    fail slew/func/SS: 6 pins over; worst _70788_/A1 0.3624 ns (at most 0.32), _70762_/A1 0.3621 ns (at most 0.32)

The pins are loads of rebuffer2586 (BUFx4, 17 loads) in the bank stages at x = 61 to 66 um, y = 123 to
128 um, next to the new stack columns. The ECO stage repairs setup and hold but not slew. The drc check
ran the deck on 36 of 176 windows.
