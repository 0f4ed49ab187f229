r10: release 1.0's layout timed at 833 ps
=========================================

The 1.2 GHz grade starts from release 1.0's routed layout, timed with the core clock at 833 ps and nothing
else changed. ``scripts/timing_classes.tcl`` read run r08's sign-off database, its SS extraction and its Liberty
list (``SIGNOFF_OUT=build/signoff/acu CORE_PERIOD=833``), and grouped every setup endpoint at SS by the pipeline
stage of its start and end. No repair or re-optimization was run.

::

    timing classes: sign-off run r08, extracted, propagated clocks, clk_core 833 ps, setup at SS
    endpoints 19570, failing 1082, worst -63.2 ps, tns -24943 ps

===========================  =========  ==========  ==========================================================
Start and end                Endpoints  Worst (ps)  Path
===========================  =========  ==========  ==========================================================
SRAM read to B2 new row            446       -63.2  forward select and bank ALU (estimate, through the SRAM)
scan tree C1 to C2                 166       -56.2  segmented scan, first level
sorter S3 to scan C1               147       -51.9  last compare-exchange into the scan
return R1 to R2                    120       -30.3  prefix applied to the old value
scan tree C2 to C3                  87       -44.8  segmented scan, second level
B2 loop                             65       -45.4  forward of the row just written into the next update
return DL3 to R2                    44       -47.3  lane prefix into the result
dispatch counters                    3       -20.0  row-update event count
request ports to counters            2       -11.9  lane-valid event count
dispatch to bank clock gate          1        -9.7  B0 enable
command counters                     1        -5.1  lane counter
===========================  =========  ==========  ==========================================================

The failing count and the worst slack equal those of the starting profile. The return stage's 164 endpoints
into R2 split here into R1 to R2 (120) and DL3 to R2 (44).

Worst path
----------

The worst path starts at bank 0's SRAM and ends at B2's new row::

    g_bank[0].u_bank.u_sram.u_macro/rclk      229.5 ps  clock arrival
    .../rdata_out[32]                         469.3 ps  SRAM clock to output 239.8 ps
    13 cells, most of them SLVT               550.8 ps  cell, 22.1 ps wire
    b2_new[56]/D                             1042.2 ps  required 979.1 ps, slack -63.2 ps

The SRAM's clock arrives at 229.5 ps, 27 ps after B2's registers (202.4 ps). Its buffer hangs four levels
above the nearest leaf buffer of the free tree, and B2's registers sit behind a clock gate whose branch is
shorter. The paths into the same SRAM (address, write data, mask) have 165.5 ps of setup slack at 833 ps, and
its inputs' hold at SS 115.3 ps, so the SRAM can be clocked earlier at the read path's gain.

The worst logic path without an SRAM, C1 to C2 of the scan tree, is 56 ps short. Synthesis of the same RTL at
833 ps with the default effort reported the clock missed by 1 ps on its layout estimate (41,698 cells), and with
high effort met with 10 ps to spare (40,362 cells, area 8,115 um2 against 8,128 at 943 ps).
