p1 to p16: power of the clock network, the hold buffers and the repair
=======================================================================

Release 1.2 (run r17) draws 108.4 mW at 943 ps on test=workload at TT, of which 41.2 mW is the logic's and
9.9 mW the clock network's. The power table of r17 (``make power-table``) puts 9.8 mW in the 1,025 clock
buffers, 15.5 mW in the 9,022 scan flops, 4.2 mW in 6,694 repair buffers, 1.5 mW in 5,785 hold buffers and 8.9 mW
in the synthesized logic. The runs below start from r17's netlist. p1 to p7 start from r17's placement and the
rest from its netlist; each was judged at the clock tree and at global route, and p9 and p12 to p16 were routed
through the ECO stage. Power in this record is an estimate of the same kind for every run: r17's workload activity
(the sign-off run's activity file) applied by pin name to the layout in OpenSTA at TT, with the other pins'
activity propagated, on placement or global-route parasitics, or on the flow's own extraction for routed runs.
On r17's final database it reads the logic at 41.8 mW, 1.5% above sign-off's 41.2 mW. The script is not kept;
sign-off's power check and the power table give the figures of record.

Causes
------

Clock network. Release 1.2's tree has eight levels and 990 buffers on clk_core, every one a BUFx12f (the root
BUFx16f). Its 857 leaf buffers drive 10 to 11 registers each (clusters of at most 20 within 20 um) and draw
3.7 mW of internal power, more than the 2.4 mW of switching on the leaf nets, whose load is mostly the registers'
clock pins. Behind each of the 58 clock gates a BUFx16f (the -root_buf of each gated tree) drives the gated
branch: 1.1 mW.

Hold buffers. Of r17's 5,785 hold buffers (4,324 BUFx2 and 1,455 BUFx4), 2,697 end at a scan flop's scan input,
1,255 at a data input, 1,360 drive other hold buffers and 77 drive logic. Shift paths from one chain flop to the
next carry no logic, so at FF nearly each of them needs padding to the flow's 15 ps margin. The kit's delay cells
(HB1xp67 to HB4xp67) were barred with every other weak cell, so the repair padded with BUFx2, about 8 ps at FF
each.

Repair buffers. 5,693 of the 6,694 are placed by the timing-driven global placement's repair (8.3% of cell area),
1,266 more by the repair after the tree (660 removed) and 941 at global route (442 removed). 811 form the
scan_en tree behind its input buffer, which is constant in functional mode and draws no dynamic power. The rest
sit on 3,075 drivers, one or two each, and no driver or unit stands out. Of their 4.2 mW, 3.6 mW is the switching
of the nets that they drive, which the nets would draw without them, so removing them would save far less than
the table shows. They were left as they are.

Runs
----

=====  ==========================================================================================================
Run    Change against release 1.2's flow
=====  ==========================================================================================================
p1     none, from r17's placement (the tree step's database equals r17's)
p2     leaf buffers BUFx6f (-sink_clustering_buffer), clusters of 20 within 20 um
p3     BUFx12f leaves, clusters of 32 within 30 um
p4     BUFx4f leaves, clusters of 14 within 15 um
p5     BUFx6f leaves, clusters of 26 within 25 um
p6     p5, and the repair after the tree may use the delay cells HB1xp67 to HB4xp67 (RVT)
p7     p6 with BUFx12f as the root of each tree (the gated trees' first buffer)
p8     p7, from the netlist, with the delay cells allowed in every stage, placement too
p9     p7, from the netlist, with the delay cells allowed from the tree on only (flow/hold_cells.tcl)
p10    p9 with the flow's own power recovery after global route (RECOVER_POWER = 100)
p11    p9 with repair_timing -recover_power after global route in a hook, and on p9's routed database
p12    p9 with two BUFx4f between the port and the register tree's root (the SRAM trunk stays on the port)
p13    p12, and the repairs take the SRAM's delays 1.5 times late from the tree on (flow/sram_derate.tcl)
p14    p9 with p13's SRAM derate and without p12's buffers
p15    p14 with clusters of 32 within 30 um
p16    p14 with RVT leaf buffers
=====  ==========================================================================================================

Results
-------

Logic power is power less the SRAMs', in mW, at the tree (4_cts), at global route (5_1_grt) and, where routed,
on the final database. r17 reads 39.5, 40.2 and 41.8 on the same scale. Slack is the routed repair's worst setup
slack at 833 ps with the SRAM's delays 1.5 times late (the flow's stand-in for the what-if of review row R26),
-37.2 ps for r17, whose sign-off what-if read -34.0 ps.

=====  ======  ========  ======  ======  =======  =======  ========  ========  =========================================
Run    Clock   Clock     Logic   Logic   Logic    Hold     Overflow  SRAM      Outcome
       cells   power,    at the  at      routed   buffers  after     late,
               tree      tree    global           at the   global    routed
                                 route            tree     route     (ps)
=====  ======  ========  ======  ======  =======  =======  ========  ========  =========================================
p1     1,025   9.59      39.53   40.2             4,554    191                 repeats r17
p2     964     6.85      37.13                    4,601    272                 leaves' internal power halved
p3     702     7.57      38.10                    4,995    240                 fewer but large leaves
p4     1,240   6.74      36.95                    4,442    338                 setup at global route 24.7 ps
p5     812     6.27      36.51                    5,025    313
p6     812     6.27      35.87                    4,085    361                 hold power 1.53 to 0.72 mW
p7     813     6.15      35.26                    3,793    271
p8     782     6.04      35.99   36.36            3,457    262                 placement took delay cells as buffers
p9     813     6.15      35.26   35.99   37.44    3,793    271       -60.4     B2 clocked 12 ps earlier, R26 worse
p10                                                                            stopped: STA-0103 in the flow's step
p11                                                                            no cell changed
p12    813     6.15      35.45   36.05            3,663    266       -41.1     flow's final report +0.2 ps at 833 ps
p13    813     6.15      35.55   36.21   37.71    3,702    175       +13.2
p14    813     6.15      35.52   35.99   37.40    3,828    202       +9.9
p15    698     5.77      35.06   35.44   36.89    3,648    146       +13.4     chosen
p16    873     6.31      35.42   36.18   37.67    3,726    143       +11.8     RVT leaves draw more
=====  ======  ========  ======  ======  =======  =======  ========  ========  =========================================

BUFx6f leaves with clusters as large as their reach (p2, p5, p15) take the clock buffers' power from 9.6 to 5.8
mW. BUFx4f leaves (p4) need more of them, and setup at global route fell to 24.7 ps. Large clusters on BUFx12f
(p3) save less than BUFx6f leaves. RVT leaves (p16) are slower and take more buffers. p15's tree has 698 cells,
seven levels, its skew at SS is 38.5 ps (30.9 ps in p14, 28.4 ps in r17) within the port skew bar of 41.7 ps,
and the worst clock slew at a register at SS is 46.6 ps (bank 6's B2).

The delay cells carry hold at half the power of the BUFx2 that they replace (p6). Allowed in placement too (p8),
the repair there used them as buffers and the repair buffers drew 0.6 mW more, so they serve the repair from the
tree on only. The flow's own power recovery (p10) stops in this flow, and repair_timing -recover_power changed no
cell (p11), so the share of SLVT cells is left to the repairs as before.

The stronger tree clocks the registers earlier: at SS their mean insertion fell from 237.5 to 225.8 ps (p9) while
the SRAMs' trunk stayed at 150 to 163 ps, so the read into B2 lost 12 ps of lead and the repair's SRAM-late slack
fell from -37.2 to -60.4 ps. Buffers before the register tree (p12) won the lead back but the repair spent it.
Taking the SRAM's delays 1.5 times late from the tree on (p13, p14), as s13 and s15 did with B2's clock delay,
keeps the read whole: the routed repair ends with +9.9 to +13.4 ps in that view. The flow's constraints then
carry the derate from the tree on (review row R34); sign-off and the views read the project's constraints.

p15 is the layout of release 1.3's flow, with the spare flops on the tree (run t1 and the closing run).

Test layouts t1 to t1c
----------------------

t1 is p15's flow with the spare flops on the tree, built from synthesis in the main build folder, and timed by
sign-off for acu_fast (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``). Setup passed
at +33.0 ps, but hold at FF was 8.0 ps, from scan_in[1] to the first flop of its chain, which the routed repair had
read at 12.6 ps. A fresh review of the changes on t1 (review rows R39 to R46) also found the delay cells serving as
repair and port buffers. t1b raised the routed repair's hold margin to 16 ps: hold 14.3 ps, but the repair padded
1,176 ends. t1c freed the delay cells for the hold repair alone, gave the chains' first flops 5 ps more hold
uncertainty in the routed repair and kept that repair to the ends that miss its margin: hold 10.9 ps at FF, the
logic at 37.46 mW in the estimate, and no delay cell outside the hold buffers but 55 port buffers that the hold
repair sized. Two more layouts of t1c's flow (not kept) tried gated trees rooted on BUFx6f (logic 37.47 mW, overflow
481) and a setup margin of 20 ps before the route (38.14 mW), and neither was taken. Run r21 repeats t1c.
