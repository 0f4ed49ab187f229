r01: trial synthesis and the bank count
=======================================

Synthesis of the full RTL at commit 75a46e6 (scripts at adbb448), slow corner, LVT, RVT and SLVT
libraries, registers kept, NUM_BANKS 8.

Results
-------

==================  ================  ===============
Item                Cells             Area (um2)
==================  ================  ===============
flops               9,022             2,631
logic               20,689            2,608
buffers, inverters  10,403            460
adders              1,062             212
clock gates         58                15
SRAMs               8                 2,202
total               41,243            8,128
==================  ================  ===============

The SLVT share is 5.9% of cells. The timer's estimate (ideal clocks, fan-out wires) meets 943 ps on
every register path. The tightest stages are C1 to C3 (19 to 20 ps), B2 (12 ps) and R2 (25 ps). The
only miss, -376 ps, is the write mask of each SRAM, driven by one inverter for 32 pins; the layout's
repair buffers it.

Bank count
----------

Synthesis at each legal bank count gave 31,906 standard cells at 4 banks, 34,895 at 5, 36,870 at 6,
39,740 at 7 and 41,235 at 8, about 2,330 cells a bank. Scan is a one-for-one swap. The placed count
was projected from the hold buffers for scan and SRAM inputs, the clock tree and about 4% of timing
repair, which gives about 49,000 cells at 8 banks (44,500 to 51,100 from the 8 to 24% area growth
seen on other ASAP7 blocks). No legal count reaches the planned 52,000, and 8 banks come nearest, so
NUM_BANKS stays 8 with its 2,048 words and up to eight row updates a cycle.
