r08: closing sign-off run
=========================

``make signoff`` from a clean checkout of commit 73460fe, with build/ empty (a new folder under /var/cache). The
scripts and RTL are those of r07, and the commit adds the figures that r07 recorded. The final DEF and the Liberty
views have the same checksums as r07's, and every figure in the report equals r07's except the simulator's own run
time (6.81 against 6.79 s).

Closing lines of the report and of the project's own checks::

    PASS  ir           2 of 2 items passed, 3018 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS slvt_share: 6673 of 54621 cells, 12.2%
    PASS pin_order: west edge from bit 0 to 31, lanes interleaved about one control group
    PASS bands: 6272 sliced flops, 0 outside their band or not fixed
    handoff read-back passed
    clock report: pass
    XCHECK PASS
    SCAN SHIFT PASS: 17 chains, 9022 flops

Notes that the report gives with its passes: the DRC deck ran on 36 of the die's 176 windows, and 27,896 markers
lie in 13 rules that stock blocks break too; the SRAM (fakeregfile_128x64) has no layout, a typical-only timing
view and Liberty power only, so power, drop and the setup paths through its read are estimates; the equivalence
and rtl checks compare with scan_en at 0; activity for power comes from a run without cell delays.

Worst paths
-----------

``make worst-paths`` on r08's output, one timing session for each mode and corner::

    setup func SS: worst endpoints
     slack ps  startpoint                                     endpoint
         46.8  g_bank[0].u_bank.u_sram.u_macro/rdata_out[32]  g_bank[0].u_bank.b2_new[56]$_DFF_P_/D  (through the SRAM: estimate)
         50.0  g_bank[7].u_bank.u_sram.u_macro/rdata_out[32]  g_bank[7].u_bank.b2_new[47]$_DFF_P_/D  (through the SRAM: estimate)
         51.4  g_bank[0].u_bank.u_sram.u_macro/rdata_out[32]  g_bank[0].u_bank.b2_new[51]$_DFF_P_/D  (through the SRAM: estimate)
         52.5  g_bank[5].u_bank.u_sram.u_macro/rdata_out[33]  g_bank[5].u_bank.b2_new[51]$_DFF_P_/D  (through the SRAM: estimate)
         53.8  u_scan.c1_incl[64]$_DFF_P_/QN                  u_scan.c2_incl[79]$_DFF_P_/D

    hold func FF: worst endpoints
     slack ps  startpoint                                     endpoint
          8.6  g_bank[4].u_bank.b3_new[59]$_DFF_P_/QN         g_bank[5].u_bank.b3_new[27]$_DFF_P_/SI
          8.6  u_sorter.s3_lane[9]$_DFF_P_/QN                 u_sorter.s2_data[193]$_DFF_P_/SI
          8.7  u_ahb.cmd_data[9]$_DFF_P_/QN                   u_ahb.cmd_data[1]$_DFF_P_/SI
          9.0  g_bank[2].u_bank.b3_new[27]$_DFF_P_/QN         g_bank[1].u_bank.b3_new[59]$_DFF_P_/SI
          9.4  g_bank[0].u_bank.b2_old[63]$_DFF_P_/QN         g_bank[1].u_bank.b2_new[31]$_DFF_P_/SI

    setup shift SS: 7282.7 ps, hwdata[28] to u_ahb.opmap[13]$_SDFFE_PP1P_/D
    hold shift FF:  8.6 ps, g_bank[4].u_bank.b3_new[59]$_DFF_P_/QN to g_bank[5].u_bank.b3_new[27]$_DFF_P_/SI

The worst setup path starts at bank 0's SRAM read (launch at 469.3 ps, which holds the SRAM clock's insertion and
its typical clock-to-output), runs through the forward select, the bank ALU's adder and the result select, and
ends at B2's new row: 14 cells of 550.8 ps and 22.1 ps of wire, slack +46.8 ps (estimate). The worst path without
an SRAM is the scan tree's C1 to C2 step at +53.8 ps. The worst hold endpoints are scan inputs between
neighbouring flops.

Before and after
----------------

==========================  ============================  ============================
Figure                      r06 (M8 only over the SRAMs)  r08
==========================  ============================  ============================
setup slack, SS             +47.5 ps (bank ALU, no SRAM)  +46.8 ps (SRAM read, estimate)
hold slack, FF              +7.3 ps                       +8.6 ps
static drop, VDD            1.52%                         1.19% at bank 5's SRAM
static drop, VSS            2.59% at bank 6's clock buf   1.37% at bank 5's SRAM
placed cells                55,130                        54,621
SLVT share                  10.9%                         12.2%
wire length                 484,706 um                    497,640 um
clock skew, sign-off        44 ps                         31.8 ps
power, TT workload          107.4 mW (estimate)           107.9 mW (estimate)
mutants caught              27 of 30, 19 of 20            28 of 30, 19 of 20
bench runs                  11                            12
==========================  ============================  ============================

Unchecked here: the DRC deck on the other 140 windows, and scan_en switching at speed (the shift views carry
its checks, and the functional mode holds it at 0).
