r06: first whole sign-off run at SIGNOFF PASS
=============================================

``make signoff`` on commit ca87361, which copies the specification's limits again with the two goals added at
RTL freeze (die area at most 15,135 um\ :sup:`2`, at least 8,000 row updates per 1,000 cycles). Layout
scripts and RTL are those of r04, and the layout came out identical to r04's: the same cell count, slack,
drop and power to the last digit.

The sign-off command passed every check, and the project's own checks after it passed::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS bands: 6272 sliced flops, 0 outside their band or not fixed
    clock report: pass
    SCAN SHIFT PASS: 17 chains, 9022 flops

The run was not made from a clean checkout of one commit. Synthesis and layout read commit ca87361, but the
checks that read the testbench (bench, coverage, mutants, gatesim, power) ran while the testbench, the
reference model and the synchronizer wrappers had uncommitted edits in the working tree, and their input
hashes in the report differ from that commit's. r06 therefore shows that the layout of ca87361 passes, and
does not stand as the closing run.

The mutants check passed with the same four survivors as r04 (LANES bit 21, SRAM write clock inverted, B3
out of a bank's busy, a window read forced to write back).

Worst paths (``make worst-paths`` on r06's output)::

    setup func SS: worst endpoints
     slack ps  startpoint                                     endpoint
         47.5  g_bank[1].u_bank.b2_new[8]$_DFF_P_/QN          g_bank[1].u_bank.b2_new[22]$_DFF_P_/D
         50.5  g_bank[0].u_bank.u_sram.u_macro/rdata_out[25]  g_bank[0].u_bank.b2_new[19]$_DFF_P_/D  (through the SRAM: estimate)
         52.2  u_scan.c2_incl[0]$_DFF_P_/QN                   u_scan.c3_incl[142]$_DFF_P_/D
         52.4  g_bank[6].u_bank.u_sram.u_macro/rdata_out[10]  g_bank[6].u_bank.b2_new[22]$_DFF_P_/D  (through the SRAM: estimate)
         52.7  u_scan.c2_incl[0]$_DFF_P_/QN                   u_scan.c3_incl[143]$_DFF_P_/D

    hold func FF: worst endpoints
     slack ps  startpoint                                     endpoint
          7.3  u_return.dl2_prefix[30]$_DFF_P_/QN             g_bank[7].u_bank.b2_old[62]$_DFF_P_/SI
          7.6  u_return.dl2_prefix[29]$_DFF_P_/QN             g_bank[7].u_bank.b2_old[61]$_DFF_P_/SI
          7.6  u_return.dl2_prefix[28]$_DFF_P_/QN             g_bank[7].u_bank.b2_old[60]$_DFF_P_/SI
          8.0  u_return.dl2_prefix[19]$_DFF_P_/QN             g_bank[7].u_bank.b2_old[51]$_DFF_P_/SI
          8.4  g_bank[4].u_bank.b2_row[4]$_DFF_P_/QN          g_bank[3].u_bank.b3_new[0]$_DFF_P_/SI

The worst setup path is the bank ALU's add from B2's forwarded row into B2 (launch at 340.2 ps, which holds
the clock's insertion and the register's clock-to-output), 16 cells of 675.5 ps and 28.4 ps of wire, slack
+47.5 ps. The five worst hold endpoints are scan inputs, where a chain runs from one flop to its neighbour.
