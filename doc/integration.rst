=======================
ACU Integration Notes
=======================

The ACU is a flat hard macro, placed once in each shader cluster. Its request and return links face the cluster's
load-store path and writeback crossbar on the west edge, its AHB-Lite slave, fabric clock and scan ports are on the
north edge, and its eight SRAMs stand in two columns along the east edge. The die is 100.818 x 150.120 um with the
core 1.08 um inside it on every side. Port functions and protocols are given in *ACU Interface*, and the design
behind them in *ACU Specification*.

The macro comes in two speed grades, built from one netlist and one layout: acu with clk_core at 943 ps (1.06 GHz)
and acu_fast at 833 ps (1.2 GHz), both at SS, 0.63 V and 100 C. The layout is closed at 833 ps, and each grade's
sign-off times it at its own period. One set of views serves both grades, with functional constraints of its own for
each (see Views).

Each figure below names the run that made it. This hand-off is release 1.3's, from run r33, ``make signoff`` from
a clean checkout of commit f0a82db: SIGNOFF PASS for both acu and acu_fast, and every project check passing. Its
layout was built from synthesis of the RTL with two reset faults mended (*ACU Design Review*, rows R55 and R56),
and ends with a last step that moves 5,197 SLVT cells off the ports' paths to their LVT twins (*ACU
Specification*, section Leakage). Releases 1.2 (r17, commit 7d00bcf), 1.1 (r12, commit 746a7ea) and 1.0 (r08,
commit 73460fe) are described in the README. Figures that rest only on the floorplan, pin, grid and slice
scripts, which did not change, are given as r08 measured them, read from its final database by ``make handoff`` or
the floorplan check.
Figures marked (est.) rest on the SRAM's typical-only timing model, which the constraints derate by 10% instead of
5%, or on its Liberty power.


Pins
====

Every signal pin is a 0.024 um wide rectangle that reaches 0.084 um into the die from its edge, on M4 at the west
edge and on M5 at the north edge. The east and south edges have no pins. The pitches below were measured on r08's
abstract by the read-back of ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 7 7 46 30

   * - Group
     - Edge
     - Layer
     - Order
     - Span and pitch
   * - bit bands
     - west
     - M4
     - 32 bands, bit 0 at the south. Band b holds req_lane_data and ret_lane_data of bit b for lane 0, then lane 1
       and so on to lane 7 (req_lane_data[32l + b], then ret_lane_data[32l + b]).
     - Each band is 2.97 um tall, and its 16 pins stand at a mean pitch of 0.186 um, in steps of 0.144 and
       0.192 um on the M4 tracks.
   * - control
     - west
     - M4
     - Between bit 15 and bit 16, south to north: req_valid, req_ready, req_opcode, req_tag, req_lane_valid,
       req_lane_addr of lanes 0 to 3, clk_core, rst_core_n, req_lane_addr of lanes 4 to 7, ret_valid, ret_tag,
       ret_lane_valid, ret_credit.
     - 125 pins from y = 48.828 to 101.292 um at a mean pitch of 0.423 um.
   * - north
     - north
     - M5
     - West to east: scan_in and scan_out of chains 0 to 7 in pairs, scan_en, hsel, hwrite, hready, htrans, hsize,
       haddr, hwdata, hclk, hresetn, hrdata, hreadyout, hresp, scan_in and scan_out of chain 16, then chains 8 to 15
       in pairs.
     - 123 pins from x = 0.300 to 78.684 um at a mean pitch of 0.642 um.

Buses run from bit 0 upward within each group. The bands hold the operand bit's flops of every pipeline stage (see
Slice script), so the cluster's data buses should arrive in the same order to keep each bit's wires short and
parallel. clk_core and rst_core_n stand within 1 um of the die's middle height.

The abstract blocks M1 to M8 over the whole die, since the macro fills those layers, and leaves M9 open between its
supply straps. Chip signals must not cross the macro below M9.

Supplies
========

VDD and VSS enter only over the macro's M9 straps, which are its supply pins. Each net has nine straps 1.0 um wide
and 10.8 um apart, VDD at x = 6.58 + 10.8k um and VSS at x = 4.58 + 10.8k um (k = 0 to 8, left edges), over the
core's height (VSS from y = 1.04 to 149.08 um and VDD from 1.071 to 149.049 um on r08). One strap of each net lies
over each SRAM column.

Below the M9 straps, every M1 and M2 rail has an M8 strap 0.20 um wide over it, joined to every M9 strap of its net
that it crosses. A rail reaches M9 through a via stack under each M9 strap of its net, and its own M8 strap through a
stack under each M9 strap of the other net. The SRAMs have a grid of M5 and 1.0 um M8 straps of their own. The grid
is derived in *ACU Specification*, section Power grid and IR drop.

The macro's drop was analysed with each strap fed along its whole length, so the chip's grid must join every strap
along its length from the Pad layer, through V9, at a pitch of the chip's choosing. Feeding a strap only at its ends
adds the drop along about 148 squares of M9, which the analysis leaves out. The drop limit of 3% per rail (21 mV at
0.7 V) is shared between the two levels because their drops add, so the chip's share is 3% less the macro's drop at
the grade that the chip uses.

====== ==================================== ====================================
Rail   Macro's drop at 943 ps, r33 (est.)   Macro's drop at 833 ps, r33 (est.)
====== ==================================== ====================================
VDD    1.19% (8.3 mV)                       1.34% (9.4 mV)
VSS    1.37% (9.6 mV)                       1.55% (10.9 mV)
====== ==================================== ====================================

In run r33 the deepest point of each net lies at the SRAM of bank 6, at both periods.

The specification assumes 2.5 mW per SRAM at 943 ps and 2.83 mW at 833 ps, each at full read and write rate. On
release 1.0's layout (r08, 943 ps) the analysis took each cell's power from the testbench's sustained workload at the
typical corner, 107.9 mW in all (est.), of which 67.2 mW is reported as macro power, and the instance report gave
each SRAM 5.9 mW, well above the specification's figure. That layout's deepest points were the SRAM of bank 5, at
1.19% on VDD and 1.37% on VSS, and its deepest standard cells were clock buffers, at 3.9 mV on both nets. The chip's
own drop over the block must be analysed with the macro's currents and kept within the share left to it.

Clocks
======

clk_core runs at 943 ps in acu and at 833 ps in acu_fast, and hclk at 2 ns in both. The two are unrelated, and every
path between them is a synchronized crossing inside the macro, so the chip needs no timing between them. No clock is
generated or divided inside. Each SRAM's clock pins have a buffer of their own, and the eight buffers hang on a trunk
of their own from the clk_core pin's net, 74 to 96 ps ahead of B2's registers at SS in run r33 (in release 1.1 they
were fed two buffers below the pin, with B2's registers). The insertion does not depend on the grade. Each clock's
insertion from its pin to the registers and to the SRAM clock pins, the driver at the pin (BUFx2_ASAP7_75t_R)
included, taken midway between early and late arrival, with its mean and skew at SS and FF, is given below as
``make clock-report`` measured it on the final extraction of run r33.

======== ====== ========================== ============ ========== ==============================================
Clock    Corner Insertion, registers       Mean         Skew       SRAM clock pins
======== ====== ========================== ============ ========== ==============================================
clk_core SS     208.4 to 236.2 ps          222.0 ps     27.8 ps    145.5 to 161.8 ps
clk_core FF     114.3 to 134.4 ps          123.5 ps     20.1 ps    89.6 to 106.0 ps
hclk     SS     141.9 to 143.8 ps          142.9 ps     1.9 ps
hclk     FF     80.4 to 87.4 ps            84.0 ps      7.0 ps
======== ====== ========================== ============ ========== ==============================================

The port budgets count from the registers' mean arrival, so the chip's tree must reach the macro's clk_core pin
earlier than the chip's own registers by the mean insertion, 222.0 ps at SS and 123.5 ps at FF in the table above.
The Liberty views carry the insertion only as the min and max clock tree path arcs on each clock pin. For clk_core
these give a range, and its early end is the SRAM clock trunk's, 46.6 ps or more ahead of every register at SS in the
table above, so neither end is the figure to balance to. Each port's setup, hold and clock-to-output arcs already
hold its own register's arrival, so the chip needs no per-port figure beyond them. Counted from the pin instead of
the mean, each output loses the mean insertion from its budget, while the inputs gain as much. In scan shift both
clocks run at 10 ns.

Beside each Liberty view, ``acu_MODE_CORNER_clocks.txt`` gives the same figures at that view's corner, measured from
the macro's clock pin with an ideal edge there, so without the chip's driver: for each clock the mean register arrival
and the register nearest it, to which the constraints refer the budgets, with its early and late arrival, and for each
port the register of its worst path with that register's arrival. In run r33 the SS table gives clk_core a mean of
184.7 ps (reference u_dispatch.d_incl[69], 166.6 ps early and 202.7 ps late) and hclk 128.7 ps.

Resets
======

rst_core_n resets the core and may be asserted and released asynchronously. It acts in the core from the third
clk_core edge after it falls (the fourth if its synchronizer resolves late), and the core runs again from the fourth
clk_core edge after it rises. hresetn resets the fabric logic. It may be asserted asynchronously but must be released
on an hclk edge, as AHB-Lite requires, because the fabric logic uses it as a synchronous reset timed as an hclk input.

Each reset must be held low for at least 32 hclk cycles (64 ns) while both clocks run. This covers the longer of the
two round trips across the clock boundary four times, as derived in *ACU Specification*, section Minimum length. The
resets may be applied alone or together, in any order, and the outcome of each is given in *ACU Interface*, section
Resets. The return link's receiver must be reset by rst_core_n with the macro and must keep ret_credit low while
rst_core_n is low. After the reset it returns one credit for each slot of its buffer, as early as the first cycle
after release. After hresetn, software must set CTRL.ENABLE again before any beat is accepted.

Port budgets
============

The macro is closed with the budgets below at its ports, and the chip must meet them on its side. Each counts from
the mean clock arrival at the macro's registers. Each port is characterized with a BUFx2_ASAP7_75t_R driver and a
5 fF load.

========================= ======== =========== ============ ================ ================
Ports                     Clock    Input delay Output delay Inside, 943 ps   Inside, 833 ps
========================= ======== =========== ============ ================ ================
req\_ inputs              clk_core 380 ps                   535 ps           425 ps
ret_credit                clk_core 470 ps                   445 ps           335 ps
req_ready                 clk_core             470 ps       445 ps           335 ps
ret\_ outputs             clk_core             470 ps       445 ps           335 ps
rst_core_n                clk_core 380 ps                   about 560 ps     about 450 ps
AHB-Lite inputs, hresetn  hclk     1.0 ns                   960 ps           960 ps
AHB-Lite outputs          hclk                 1.0 ns       960 ps           960 ps
every port in scan shift  its own  2.0 ns      2.0 ns
========================= ======== =========== ============ ================ ================

The budgets are the same in both grades, and the room inside the macro is the core period less the budget and the
28 ps of setup uncertainty (see *ACU Specification*, section Other budgets). The margins below are the read-back's
(``make handoff-check``) on the views of run r33. It places one macro in
a chip, drives every input with BUFx2_ASAP7_75t_R and loads every output with 5 fF, and times the functional SS view
at 943 ps and at 833 ps with 28 ps of setup uncertainty on clk_core and 40 ps on hclk. A clk_core margin at 833 ps
is 110 ps below the same port's margin at 943 ps, since the view and the budgets are the same.

========================= ============================== ==============================
Ports                     Margin at SS, 943 ps           Margin at SS, 833 ps
========================= ============================== ==============================
req\_ inputs              163.3 ps (req_lane_valid[0])   53.3 ps (req_lane_valid[0])
ret_credit                245.9 ps                       135.9 ps
req_ready                 218.8 ps                       108.8 ps
ret\_ outputs             191.6 ps (ret_lane_data[206])  81.6 ps (ret_lane_data[206])
AHB-Lite inputs           298.4 ps (hwdata[25])          298.4 ps (hwdata[25])
AHB-Lite outputs          442.8 ps (hrdata[31])          442.8 ps (hrdata[31])
========================= ============================== ==============================

Each margin counts from the reference register of the view's clock table, at its late arrival for inputs and its
early arrival for outputs, with the driver's delay to the macro's clock pin added. That is the safe side of each.
Sign-off times the same budgets with the reference's late arrival at the outputs too, and credits the clock path that
the reference shares with the port's register, so its output margins read higher than the read-back's, in run r33 by
35.7 ps for req_ready and 39.4 ps for the ret\_ outputs. Before release 1.3 the read-back counted from the ends of
the view's insertion range instead, the late end (266.8 ps) for inputs and the early end (143.4 ps, the SRAM clock
trunk's) for outputs, which gave 56.3 ps, 81.1 ps, 20.1 ps and 18.1 ps for the four clk_core groups at 833 ps on
release 1.2's views (r17). req_ready and every ret\_ output come from registers, and every req\_ input and ret_credit
goes straight to a register or through the admission logic. The worst port of each clk_core group has its register
between 178.4 and 181.3 ps from the pin in r33's SS table, within 7 ps of the mean. rst_core_n is asynchronous, so
its margin is not judged. It reaches only its synchronizer and has no hold check.

Inside the macro, each grade's sign-off times setup at SS and hold at FF in both modes on the layout of this hand-off.
The worst slacks of run r33 are given below. Setup figures that pass an SRAM are estimates. The worst setup path in
func mode runs from the inclusive scan's second stage into its third in both grades and passes no SRAM. Flat timing of the macro inside a
chip, from acu.v and the SPEF, was not run.

=========== ======= ============= ============
Grade       Mode    Setup at SS   Hold at FF
=========== ======= ============= ============
acu         func    141.9 ps      11.6 ps
acu         shift   7,299.2 ps    11.6 ps
acu_fast    func    31.9 ps       11.6 ps
acu_fast    shift   7,299.2 ps    11.6 ps
=========== ======= ============= ============

Scan
====

The macro has 17 scan chains of SDFHx1 flops, 9,022 flops in all, stitched by placement. Chains 0 to 15 are clocked
by clk_core and hold 554 or 555 flops each, and chain 16 is clocked by hclk and holds 145 (r08, floorplan check on the
final DEF). A load therefore takes 555 shift cycles, 5.55 us at 100 MHz. Every scan flop has only an inverting output,
so a bit arrives at scan_out inverted once for each flop that it passed.

scan_en high selects shift in every scan flop and drives the test enable of every one of the 58 clock gates, so that
each gate passes its clock for the whole of shift whatever its functional enable. scan_en must be low in functional
operation. Sign-off holds scan_en constant in both modes (0 in func, 1 in shift) and times shift with both clocks at
10 ns. The switch of scan_en between shift and capture is not signed off. The session of ``make handoff`` that writes
each grade's functional constraints frees scan_en and times it as a clk_core input with the request budget (380 ps,
0 ps at least) at that grade's period. In run r33 its setup slack at SS was 147.85 ps at 943 ps and 37.85 ps at
833 ps, both at the test enable of the clock gate g_bank[6].u_bank.u_gate_b0, and its hold slack at FF was 23.56 ps
at both periods. A tester that changes scan_en with the clocks stopped, or one full shift period ahead of the next
edge, has ample margin. The shift Liberty views leave scan_en free, so that they carry its checks against both clocks.

Views
=====

``make handoff`` builds every view from the final database into ``build/flow/handoff``, with a MANIFEST.rst that
names the run (make variable RUN) and the commit, and adds "with uncommitted changes" when the checkout had any. One
layout serves both grades, so every view serves both, except the functional constraints, of which each grade has
its own. The Liberty views carry no clock period, and the chip times them at its grade's core period.

=========== ================= ======================
Grade       clk_core in func  Functional constraints
=========== ================= ======================
acu         943 ps (1.06 GHz) acu_func.sdc
acu_fast    833 ps (1.2 GHz)  acu_fast_func.sdc
=========== ================= ======================

==================== =================================================================================================
File                 Content and assumptions
==================== =================================================================================================
acu.gds              The layout merged with the kit's standard cells. The eight SRAM instances refer to the cell
                     fakeregfile_128x64, which is empty because the kit gives that SRAM no layout. The chip's merge
                     must supply it by name.
acu.lef              The abstract: size of the die, every signal pin on its edge and layer, VDD and VSS on the M9
                     straps, obstructions over the die on M1 to M8 and the threshold implant layers.
acu_func_ss.lib,     Functional mode (scan_en held at 0) at SS (0.63 V, 100 C) and FF, from the final extraction with
acu_func_ff.lib      5% derates, the SRAMs' with 10%. Each was written in a session with one corner loaded, from
                     constraints without the outside driver, which would be counted into every arc. The views
                     carry no clock period, so they serve both grades. Arcs that pass an SRAM, and the minimum
                     period of clk_core that the views give, rest on the typical-only SRAM model (est.). The
                     minimum period at SS is 807.6 ps in the views of run r33.
acu_shift_ss.lib,    Scan shift with both clocks at 10 ns and scan_en left free, so that they carry the checks of
acu_shift_ff.lib     scan_en, scan_in and scan_out against both clocks. The chip's scan timing needs these, since the
                     functional views have no arc on scan_en.
acu_*_clocks.txt     Written by the views script in the session of the Liberty view of the same name: each clock's
                     mean register arrival from the clock pin, the register nearest it with its early and late
                     arrival, and the register of each port's worst path with its arrival (see Clocks).
acu.v                The scan-inserted netlist, without fill, tap and decap cells.
acu_lvs.v            The same netlist with every cell, fill, tap and decap cells included, and VDD and VSS on each,
                     for the chip's LVS.
acu_ss.spef,         One extraction of the final routing. The kit has one set of RC rules, so both files are the
acu_ff.spef          same and are named for the corner whose Liberty view they go with.
acu_func.sdc         The functional constraints of acu as the final netlist is timed, with clk_core at 943 ps, the
                     crossings bounded by 943 ps and the port budgets referred to one register clock pin near the
                     mean arrival. One file serves both corners. Sign-off picks that pin at each corner on its own,
                     so the pin may differ from sign-off's.
acu_fast_func.sdc    The same for acu_fast, with clk_core at 833 ps and the crossings bounded by 833 ps.
acu_shift.sdc        The scan shift constraints, written in the same way with both clocks at 10 ns, for both grades.
acu.def              The final DEF, which sign-off reads.
slice/               The slice script and the queries that it sources (see Slice script).
==================== =================================================================================================

``make handoff`` then reads the views back as the chip's team will: the abstract with the GDS in KLayout (every port
a pin, names, layers, edges and order as the floorplan places them, the abstract's size equal to the die, each pin and
strap present in the GDS, nothing on M9 beyond the straps) and each Liberty view in OpenSTA (every port, both clocks, a
setup or hold arc at each input and a clock-to-output arc at each output, and the margins above, which it times on
the functional SS view at both periods from the reference register of that view's clock table). The table must list
both clocks and every port, and each clock's mean must lie within the view's own insertion range. It prints a PASS or
FAIL line for each item and fails on any miss, a missing file or a line that it cannot read. htrans[0], which no
register reads, has no arc in any view, and scan_en has none in the functional views. ``make handoff-cases`` shows the
read-back fail on a pin moved to the east edge of the abstract, on a request input whose checks were taken out of
the SS view, and on an SS clock table whose clk_core reference was moved to 400 ps, beyond the view's tree.

Slice script
============

The flops of the sorter, scan tree, bank pipelines and return stage stand in one band per operand bit, in bit order,
and are fixed before the rest of the logic is placed. ``slice/slice.tcl`` places them, and ``slice/queries.tcl`` holds
the queries that it and the floorplan check share.

Running it
----------

The script runs once in the block's flow, between the floorplan and global placement, where the flow sources it as
PRE_GLOBAL_PLACE_SKIP_IO_TCL in the session that holds the floorplanned database. By then the rows exist, the SRAMs
are placed and fixed, the pins are placed and the power grid is built, and the script needs all four. The standard
cells are not yet placed, so every site outside the taps and the via stack columns is free. The script sources
``queries.tcl`` from its own folder, so the two files must stay side by side. By hand, in the router that wrote the
database::

    read_db 2_floorplan.odb
    source slice/slice.tcl

On r08's floorplanned database this printed "21 via stack columns kept clear" and "6272 flops fixed in 32 bands".
The script stops with an error when a register pattern matches no flop, a register does not hold all 32 bits equally
often, a stage has no column or a band has no room. On a placed database the flops are already locked, and it stops
at the first of them (ODB-0360), so a placed database is examined with the check below instead.

What it finds
-------------

Synthesis flattens every packed register to one index with the operand bit last, so a flop's bit is its index modulo
32. The script takes every flop (DFF, SDF or ASYNC_DFF master) whose name matches one of the patterns below, with the
stage read from the register's name.

============================================== ============== ====================================================
Pattern                                        Stages         Flops per bit
============================================== ============== ====================================================
u_request.i_data                               I              8
u_sorter.s1_data to s3_data                    S1 to S3       24
u_scan.c1_incl to c3_incl                      C1 to C3       24
u_dispatch.d_incl                              D              8
g_bank[n].u_bank.b0_operand, b1_operand,       B0 to B3       80 (10 for each of the 8 banks)
b2_new, b2_old, b3_new
u_return.dl0_prefix to dl3_prefix              delay line     28 (positions 1 to 7)
u_return.r1_old, r2_result, r3_data            R1 to R3       24
============================================== ============== ====================================================

On r08's final database that gives 196 flops for each bit and 6,272 in all, out of 9,022 flops.

Bands
-----

The core's 548 rows are shared out as follows. The control band gets the share of the rows that the other flops
have among all flops, held between 10% and 40%, and each bit gets an equal whole number of the remaining rows. Bits
0 to 15 stand at the south, then the control band, then bits 16 to 31. On r08 each bit has 11 rows (2.97 um), bit 0
from y = 1.08 um, and the control band has 196 rows, from y = 48.60 to 101.52 um. The west pins of each bit lie
inside its band.

Across a band, each stage has a column at a fixed fraction of the width from the core's west edge to 2 um short of
the SRAM block (x = 77.0 um), in pipeline order from west to east, with the return stages running back west: R3 shares
the column of I near the west edge, where ret_lane_data leaves. Each flop takes the free site nearest its column in any
row of its own band, keeping two sites clear of every via stack from the rails to the M8 and M9 straps, and is set
LOCKED. Placement then fills the rest of the band around the fixed flops. ``doc/bands.png`` (``make bands-image``)
shows bands 0 to 5 of r08 with each stage's column labelled, and ``doc/floorplan.png`` (``make floorplan-image``)
the whole block of r08, both drawn from the final DEF.

Checking the final database
---------------------------

``scripts/check_floorplan.tcl`` runs on the final DEF in every ``make signoff``. It computes the bands again with the
same queries, finds every sliced flop, and fails unless each lies inside the rows of its own band, is fixed, and all
32 bits are present. On r08 it reported 6,272 sliced flops, none outside its band or unfixed. ``make
check-floorplan-cases`` shows it fail on a database in which one flop of bit 5 was moved into the control band.

Metal-only ECO
==============

From release 1.2 the base layers carry 54 clusters of spare cells (see *ACU Specification*, section Spare cells),
so that a late change of function can be made after tape-out in metal and vias alone. The cells, their places and
the layers inside them stay as released, and so do the pins, the abstract and the M8 and M9 grid.

The chip's team asks for such an ECO with a patch against the released RTL (the commit that the hand-off's MANIFEST
names), the reason for it, the speed grades that it must meet, and the testbench change that covers the new
function. ``make eco-metal ECO_PATCH=PATCH ECO_START=FOLDER`` then runs the stage on the release's final database:

#. The patch is applied to a copy of the RTL, which is synthesized with the release's script and settings.
#. The equivalence checker pairs the registers of the released and the new netlist by name and names those whose
   next state differs. An undecided point stops the stage.
#. Each such register's cone is cut at register outputs, input ports and SRAM outputs, and is mapped onto the spare
   kinds alone.
#. Each mapped gate takes the nearest free spare of its kind within 40 um of its cone, and the changed register's D
   pin is moved to the new logic. A new register of clk_core takes the nearest free spare flop, whose D is joined to
   the new logic and whose output to the register's loads. Its clock pin stays on the leaf of clk_core's tree that
   the release gave it. No cell is added, removed, moved or resized and no clock pin moves, which the stage checks
   cell by cell and pin by pin.
#. Only the touched nets are routed again, and the route must end without a violation.
#. The result is written as a flow variant of its own, with its GDS, and the GDS is compared with the release's
   layer by layer. The stage fails if any cell or base layer differs. ``make eco-metal-views`` then writes every
   hand-off view from it.
#. The new layout's netlist is proved equal to the patched RTL. A spare flop that holds a new register is given to
   the equivalence checker under that register's synthesized name, so that the two are paired. Under its spare
   name the checker found no partner for the flop, and on a test layout of release 1.3's flow (not kept) the proof
   of the register trial ended after 9 minutes with no answer. Paired, it ended in 12 seconds there, and the stage's
   proof passed in run e5 (runs/e4-e5-trial-ecos.rst).

The stage stops with ``eco: FAIL no free KIND spare within 40 um`` when a change needs more spares, or another kind,
than stand within reach. The trial patch in ``tests/cases/eco_trial.patch``, the register trial in
``tests/cases/eco_register_trial.patch`` (``make eco-register``, judged by ``signoff/acu_eco_register.toml``) and
the patch that exceeds the spares, ``tests/cases/eco_too_big.patch`` (``make eco-metal-cases``), show the outcomes.

The chip's team receives the new GDS, DEF, netlist, SPEF, Liberty views and constraints with their MANIFEST, the list
of changed layers, the proof against the patched RTL, and the report of the sign-off command under the ECO's own
configuration (``signoff/acu_eco.toml``). That configuration keeps the base layers, the placement, the clock tree, the ports, pins,
pin order and outline of the release under [frozen], proves the new netlist against the resynthesized patched RTL,
and runs every timing, electrical, routing, DRC, LVS and grid check at the grade's limits. The trial changed M1 to
M7 and V1 to V6, as an ECO of this kind will in general, since the spares' pins are on M1 and the router may use any
signal layer. The testbench, coverage and mutant runs judge the released function, so for a new function they must
first be extended by the testbench change that comes with the request. Before the new GDS is handed over, the
sign-off run of the ECO's configuration must end with nothing failed, ``make handoff-check`` must pass on the new
views, and both grades' timing must pass.

A spare flop that an ECO uses is not on a scan chain, so the chip's test program loses that register's coverage
until a later base-layer release restitches the chains. Its clock pin is on the tree from the release, so the ECO's
configuration keeps clock_tree in [frozen].

Known limits
============

* The SRAM has only a typical timing view, so every figure that passes an SRAM is an estimate, and the kit gives it
  no layout, so the GDS holds an empty cell in its place. The chip's DRC and LVS of the SRAM area need the real
  macro.
* The Liberty area is the cells' area (9,943.8 um\ :sup:`2` in the views of run r33), not the die's
  (15,135 um\ :sup:`2`). Take the size from the abstract.
* The testbench checks the lengths of AHB-Lite transfers that send a command only with clk_core at 943 ps. At 833 ps
  their upper lengths are derived, not measured (see *ACU Interface*, section AHB-Lite).
* The switch of scan_en is timed above only outside sign-off, which holds scan_en in both modes.
* The SPEF files come from one RC corner, the kit's only one.
* The constraints refer the port budgets to one register for both corners, where sign-off picks one at each corner.
* The views' late arcs read shorter than the final database's own timing at SS. ret_lane_data[239]'s clock-to-output
  arc is 442.5 ps from the pin in the view and 464.8 ps on the database (run r17), about the 5% late derate. The
  read-back's input margins are therefore above what sign-off would give for the same budget, and its output margins
  about equal to it only because the read-back takes no credit for the shared clock path.
* The grid takes M8 with a 0.20 um strap over every rail, 0.07 um from the next, and with 1.0 um straps over the
  SRAMs, and the abstract blocks M8 over the whole die. The M8 straps are joined to the M9 straps inside the macro,
  so the chip's grid needs to reach only the M9 straps.
* ret_tag and ret_lane_data carry no reset, ret_lane_valid keeps the last beat's value, and all three have meaning
  only while ret_valid is high.

Rebuilding the views
====================

From a clean checkout with the installed tools, ``make signoff`` rebuilds synthesis, layout, the ECO and every view,
then runs sign-off for each grade and the project's checks, the read-back among them. On an existing final database:

========================== ============================================================================================
Target                     Result
========================== ============================================================================================
make handoff RUN=NAME      every view, the slice script and MANIFEST.rst in build/flow/handoff, then the read-back
make handoff-check         the read-back alone
make handoff-cases         the read-back on its two bad inputs, which must fail
make floorplan-image       doc/floorplan.png from the final DEF
make bands-image           doc/bands.png from the final DEF
make clock-report          the insertion and skew figures above, at SS and FF
make worst-paths GRADE=G   five setup paths at SS and five hold paths at FF in func mode, and the worst of each in
                           shift, for grade G (acu or acu_fast) at its period, from that grade's sign-off
========================== ============================================================================================

LAYOUT_WORK moves the whole tree (default build/flow), so that a copy of a final database can be handed off without
touching the original.
