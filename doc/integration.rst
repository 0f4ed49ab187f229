=======================
ACU Integration Notes
=======================

The ACU is a flat hard macro for one shader cluster, placed once in each cluster. Its request and return links face
the cluster's load-store path and writeback crossbar on the west edge, and its AHB-Lite slave, fabric clock and scan
ports are on the north edge. The outline, the macro placement and the exact pin order are given in *ACU
Specification*, section Floorplan. Port functions and protocols are given in *ACU Interface*.

Pins and edges
==============

=========== ===================================================================== ======
Edge        Pins                                                                  Layer
=========== ===================================================================== ======
west        req_lane_data and ret_lane_data in 32 bit bands, bit 0 at the south,   M4
            lanes interleaved. The request and return control pins, clk_core and
            rst_core_n in the central control band.
north       AHB-Lite, hclk, hresetn, scan_en, scan_in, scan_out, all within the   M5
            80 um west of the SRAM block
east, south no pins
=========== ===================================================================== ======

The west pins follow operand bit order, so the cluster's data buses should arrive in the same order to keep the
lanes' wires parallel. The macro uses every layer from M1 to M9 inside its outline. Chip signals must not be routed
over it, and chip power connects to its M9 straps only.

Clocks and resets
=================

clk_core runs at 943 ps and hclk at 2 ns, and the two are asynchronous. In scan shift both run at 10 ns. The
macro's Liberty models include its clock insertion delay. No clock is generated or divided inside the macro.

rst_core_n may be asserted and released asynchronously. It is synchronized inside. hresetn may be asserted
asynchronously but must be released on an hclk edge, as AHB-Lite requires, because the fabric logic uses it directly
and it is timed as an hclk input. Each reset must be held low for at least 32 hclk cycles (64 ns) with both clocks
running, as derived in *ACU Specification*, section Minimum length. The resets may be applied alone or together, in
any order.

The return link's receiver must be reset by rst_core_n with the ACU and must keep ret_credit low while rst_core_n is
low. After the reset it returns one credit for each slot of its buffer, as early as the first cycle after release.

Credits
=======

The receiver must give at least 24 credits and at most 63. Twenty-four credits sustain one beat a cycle when the
receiver returns each credit within 5 cycles of taking the beat. A slower receiver needs 19 + d credits, where d is
its delay in cycles, as derived in *ACU Specification*, section Credit loop. A credit beyond 63 is dropped and sets
STATUS.CREDIT_OVERFLOW, which software can read.

Timing at the ports
===================

The macro is closed with the following budgets at its ports. The chip must meet them on its side.

================================ ========== ======================= ===================== ================
Ports                            Clock      Input delay             Output delay          Inside the macro
================================ ========== ======================= ===================== ================
req\_ inputs                     clk_core   380 ps                                        535 ps
req_ready, ret\_ outputs         clk_core                           470 ps                445 ps
ret_credit                       clk_core   470 ps                                        445 ps
rst_core_n                       clk_core   380 ps                                        about 560 ps
AHB-Lite inputs, hresetn         hclk       1.0 ns                                        960 ps
AHB-Lite outputs                 hclk                               1.0 ns                960 ps
every port in scan shift         its clock  2.0 ns                  2.0 ns
================================ ========== ======================= ===================== ================

Each port is characterized with a BUFx2_ASAP7_75t_R driver and a 5 fF load. req_ready and every ret\_ output come
from registers, and every req\_ input and ret_credit goes straight to a register. rst_core_n is asynchronous and
reaches only its synchronizer. It is given a request input's 380 ps budget, bounded by one core period from the pin,
and has no hold check. scan_en must be held low in functional operation and is buffered inside.

Power
=====

VDD and VSS enter over the macro's M9 straps, which are its supply pins. The chip grid must connect to every strap.
The macro's own static drop is held within 3% of the supply, measured from those straps down to its cells and SRAMs.
The chip's drop to the straps adds to it, so the chip's IR budget must leave room for both levels. The expected power
and the drop figures are given in *ACU Specification*, section Power grid and IR drop. Each SRAM is taken at 2.5 mW
at full read and write rate.

Views handed over
=================

The repository's Makefile builds every view from a clean checkout.

============================ ====================================================================================
View                         Content
============================ ====================================================================================
GDS                          the full layout, standard cells and SRAMs merged
LEF                          the abstract with pins, obstructions on M1 to M9 and the M9 supply straps
Liberty at SS                timing at 0.63 V and 100 C, setup views
Liberty at FF                timing at the fast corner, hold views
netlist                      the scan-inserted netlist, with the 17 chains stitched
SPEF                         parasitics of the routed macro
SDC                          constraints for the func and shift modes, by clock and interface
slice script                 the script that places the sliced flops of each operand bit in their bands
============================ ====================================================================================

The SRAM's own timing view is typical only, so every SRAM path in the Liberty models rests on a derated estimate (see
*ACU Specification*, section Stage budget).

Scan
====

The macro has 16 scan chains on clk_core and one on hclk, stitched by placement, with their lengths in the
scan-inserted netlist. scan_en selects shift and enables every clock gate. Every scan flop has only an inverting
output, so each chain inverts once per flop, which the chip's test patterns must follow.
