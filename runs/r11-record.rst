r11: both grades from a clean checkout, record renewed
======================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r11`` from a clean checkout of commit 073b8e6 with build/ empty, in
6,901 s. It synthesized, laid out and handed off one layout closed at 833 ps, then ran the sign-off command for
acu (943 ps) and for acu_fast (833 ps). Both printed SIGNOFF PASS, and with --record each wrote its figures to
runs/signoff.csv, which now holds both configurations. The final DEF and the Liberty views are byte-identical
to attempt f1's.

Closing lines of the report::

    PASS  ir           2 of 2 items passed, 3151 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  power        4 of 4 items passed, 3095 s
    SIGNOFF PASS acu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    handoff read-back passed
    clock report: pass
    XCHECK PASS
    SCAN SHIFT PASS: 17 chains, 9022 flops

The make target still failed, on the floorplan check of the final DEF::

    FAIL scan_chains: 17 chains on {} clk_core hclk, 2 faults {chain 9 ends at ''} {chain 9 crosses clocks }
    FAIL scan_balance: lengths 554 555 555 555 555 554 555 555 555 0 554 555 555 555 555 555 145
    FAIL scan_coverage: 8467 of 9022 scan flops on a chain

At 073b8e6 the check followed a chain through six buffers at most, and hold repair put six between scan_in[9]
and its first flop. Commit 886d60d lets it follow twelve. The same check at 886d60d on r11's final DEF passed
every item (17 chains, 9,022 of 9,022 flops, 6,272 sliced flops in their bands, SLVT 9,671 of 54,553 cells,
17.7%). The scan shift through the final netlist passed all 17 chains in the same run. r11 is therefore not
the closing run of either grade, since its own checks did not all pass at its commit and --record makes the
record check write instead of compare.

Figures
-------

==========================================  =========================  =========================
Figure                                      acu, 943 ps                acu_fast, 833 ps
==========================================  =========================  =========================
setup at SS, func                           +142.6 ps                  +32.6 ps
worst setup path                            B2 loop, bank 5            B2 loop, bank 5
output setup at SS                          +224.7 ps                  +114.7 ps
hold at FF, func and shift                  +5.6 ps                    +5.6 ps
scan shift setup at SS                      +7,255.0 ps                +7,255.0 ps
clk_core port skew at SS (bar)              31.1 ps (47.2)             31.1 ps (41.7)
drop VDD, VSS                               1.49%, 1.76%               1.66%, 1.97%
power on test=workload, TT (estimate)       107.9 mW                   121.2 mW
request inputs, ret_credit margin           142.3, 227.3 ps            32.3, 117.3 ps
req_ready, return outputs margin            172.1, 170.8 ps            62.1, 60.8 ps
==========================================  =========================  =========================

Both grades share the rest: 40,354 cells at synthesis and 54,553 placed, cell area 7,858.9 um2, wire length
489,855 um, line and branch coverage 99.3% and 99.1%, mutants 28 of 30 and 19 of 20 (survivors 11, 16 and
109, as in release 1.0), 24 of 24 gate-level items, DRC clean beyond stock rules on 36 of 176 windows, LVS
and routing pass. The drop's worst node is the clock buffer clkbuf_0__09573_ at (55.8, 74.8) um in both
grades, no longer an SRAM. The clock report at SS gives clk_core's registers 199.5 to 247.1 ps of insertion
(skew 47.6 ps) and the SRAM clock pins 180.7 to 202.2 ps.

Against release 1.0 (r08) the 943 ps grade moved as follows, which is why the record was renewed.

=========================  ==============  ==============
Figure                     r08             r11
=========================  ==============  ==============
setup slack at SS          +46.8 ps        +142.6 ps
hold slack at FF           +8.6 ps         +5.6 ps
cells at synthesis         41,235          40,354
cell area                  7,793.7 um2     7,858.9 um2
wire length                497,640 um      489,855 um
power, TT workload         107.9 mW        107.9 mW
=========================  ==============  ==============

Power and drop rest on the SRAM's Liberty power, and paths through the SRAM on its typical-only view, so both
are estimates. The hold slack at FF fell from 8.6 to 5.6 ps, on a scan path of the return stage's delay line
in functional mode. It passes, but it lies within the 4 to 6 ps by which flat timing at a chip's top has read
hold inside a block worse than the block alone.
