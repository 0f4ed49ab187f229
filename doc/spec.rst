=================
ACU Specification
=================

The ACU is the shader cluster's same-address combining atomic unit. Each clock cycle it takes one request beat of
eight lanes, combines the lanes that hit the same 32-bit word, performs one read-modify-write per 64-bit row in
eight SRAM banks, and returns every lane's fetched value in lane order over a credited link. Together the banks hold
2,048 words of counters, histogram bins and reduction targets. The ACU is one flat hard macro in ASAP7. Two speed
grades are built from one RTL, one netlist and one layout: acu with the core clock at 943 ps (1.06 GHz) and acu_fast
at 833 ps (1.2 GHz), both at the SS corner, 0.63 V and 100 C. The layout is closed at 833 ps, and each grade's
sign-off times it at its own period. Mode registers, event counters and a window for initializing words are reached
over AHB-Lite on a separate fabric clock.

The ports, registers and link protocols are specified in *ACU Interface*. This document gives the design behind
them, its clocking, its floorplan and the derivation of its sizes and margins. Figures marked (est.) rest on an
estimate, such as the cell area before synthesis or the SRAM's typical-only timing view, and are replaced where they
stand when a run measures them. Figures that name run r08 were measured on the layout of release 1.0, which was
closed at 943 ps for acu alone.

Design
======

The data flow runs in one direction through eight units. A beat is captured and admitted, its lanes are sorted by
word address, a segmented scan reduces each group of lanes on one word, one row operation per row is dispatched to
the banks, and the return stage applies each lane's prefix to the word's old value and restores lane order.

============== ============ ==================================================================================
Unit           Stages       Function
============== ============ ==================================================================================
acu_request    I            beat capture, operation lookup, address reduction, credits, admission
acu_sorter     S1 to S3     stable sort of the lanes by the key {inactive, address}
acu_scan       C1 to C3     segmented scan, row groups, bank plan, cycle count k
acu_dispatch   D            beat table and per-bank issue, hold of the front stages, window injection
acu_bank       B0 to B3     one SRAM and a two-word ALU, one instance per bank
acu_return     R1 to R3     collector, prefix application, unsort, return link
acu_command    (clk_core)   mode registers, event counters, core side of the command handshake
acu_ahb        (hclk)       AHB-Lite slave, fabric registers, fabric side of the command handshake
============== ============ ==================================================================================

SRAMs, clock gates and synchronizers are reached only through wrappers (acu_sram_128x64 around
fakeregfile_128x64, acu_clock_gate around ICGx1_ASAP7_75t_R, acu_sync and acu_reset_sync), so a change of kit or
memory touches one file each. The package acu_pkg holds the sizes, the operation and command codes and the address
mapping functions.

The parameter NUM_BANKS sets the number of banks. It may be 4 to 8, and each bank holds 256 words (128 rows of two
words), so the capacity is 256 times NUM_BANKS words. The synthesized and signed-off value is 8. Values 4 to 7 are
simulated only, by the testbench's bank runs, and are not part of the signed-off design.

Operations
==========

A lane's operation fetches the word's value and replaces it with op(value, operand). Every operation is a function
op(earlier, later) of two 32-bit values, computed by the one combinational unit acu_alu wherever it is needed.

==== ========= ==========================================================
Code Name      op(earlier, later)
==== ========= ==========================================================
0    add       earlier + later, wrapping modulo 2\ :sup:`32`
1    smin      the smaller of the two as signed 32-bit integers
2    smax      the larger of the two as signed 32-bit integers
3    umin      the smaller of the two as unsigned 32-bit integers
4    umax      the larger of the two as unsigned 32-bit integers
5    and       earlier AND later
6    or        earlier OR later
7    xor       earlier XOR later
8    xchg      later
==== ========= ==========================================================

The request carries a 3-bit opcode, which selects one of the eight 4-bit fields of the OPMAP register. The reset
value maps opcode n to operation n, so exchange is reached by reprogramming one field. OPMAP refuses codes 9 to 15,
so they never reach the datapath (acu_alu returns ``later`` for them).

Results are those of a serial execution. Beats are ordered by acceptance and the lanes of a beat by lane number.
Each active lane returns the value that this serial order had left in its word, and the word ends as the serial
order leaves it. Inactive lanes neither read nor write the array, and return zero.

Within a beat this is computed as a segmented scan. After the sort, the active lanes on one word are adjacent and in
lane order, and form one segment. With incl[p] = op(incl[p-1], operand[p]) inside a segment, the lane at sorted
position p returns old if it leads its segment and op(old, incl[p-1]) otherwise, where old is the word's value before
the beat. The word is written with op(old, incl[e]), where e is the segment's last lane. This matches the serial
order because every operation is associative.

Address mapping
===============

A lane carries an 11-bit word address a. With NUM_BANKS = 8, the word lies in row a[10:1] of the array, word a[0] of
that row, bank a[3:1] and bank row a[10:4]. In general the address is first reduced modulo the capacity, and then

* bank = a[10:1] modulo NUM_BANKS,
* bank row = a[10:1] divided by NUM_BANKS,
* word = a[0].

The reduction is made in stage I, before the sort key is formed, and in acu_command for WINDOW_ADDR. Aliases of one
word therefore have equal keys and are combined in lane order like any other lanes of that word. At NUM_BANKS = 8
the reduction is the identity and costs no logic.

Pipeline
========

Stages are named by the register that ends them. A beat transferred at edge 1 (the edge that loads I) drives
ret_valid after edge 14 and is taken by the receiver at edge 15, so the request-to-return latency is 14 clk_core
cycles without bank contention.

==== ======== ============== ============================================================ ===========================================
Edge Stage    Unit           Work                                                         Path that sets the stage's timing
==== ======== ============== ============================================================ ===========================================
1    I        acu_request    capture, OPMAP lookup, address reduction, admission          port input delay, then the OPMAP select
2    S1       acu_sorter     28 pairwise compares of the 12-bit key {inactive, address}   12-bit magnitude compare
3    S2       acu_sorter     rank of each lane (lanes ahead of it), one-hot selects        7-input count and decode
4    S3       acu_sorter     lane crossbar by rank, original lane number kept              select fanout into 32 bit bands, 8:1 AND-OR
5-7  C1-C3    acu_scan       scan at distances 1, 2, 4, row groups, bank plan, k           32-bit operation, carry across all bands
8    D        acu_dispatch   beat table (copy of C3)                                      none of note
9    B0       acu_bank       issue register, drives the SRAM read address                 8-position AND-OR crossbar to 16 bank words
10   B1       acu_bank       operation, row, operands, enables, lane masks, forward flags B0 to the SRAM address pins (SRAM setup)
11   B2       acu_bank       new row and old row, drives the SRAM write                   SRAM read, forward select, 32-bit ALU
12   B3       acu_bank       copy of B2's write, for forwarding only                      none
12   R1       acu_return     each sorted lane loads its word of the old row               16-to-1 select of the banks' old words
13   R2       acu_return     prefix applied                                               32-bit operation
14   R3       acu_return     unsort crossbar to lane order, drives ret_*                  8:1 crossbar, then 470 ps to the port
==== ======== ============== ============================================================ ===========================================

The front stages I to C3 advance together, and only when the hold (see Dispatch and stalls) is low. Each front
stage's data registers sit behind one clock gate enabled by the advance and the valid bit of the stage that feeds
it. Valid bits are plain registers with a synchronous reset, and data registers have no reset. The back end, B0 to
R3, never stalls.

Stage I reads the opcode through OPMAP, so a beat keeps the operation that was mapped when it was accepted. S1
compares the keys of every pair of lanes. Lane j goes ahead of lane i (i < j) only if its key is smaller, so the
sort is stable and inactive lanes sort after every active lane. C1 to C3 form a Kogge-Stone scan. A segment starts at
position 0 and wherever the key {inactive, address} changes, so an inactive lane never joins an active segment even
when it carries the same address. In parallel, C1 to C3 find the row groups, the bank and bank row of each group,
each group's slot (the number of earlier groups in the same bank) and the cycle count k. A slot s in a bank implies
slots 0 to s - 1 in that bank, so the slots in use form a thermometer code, and k is one plus the number of nonzero
slots in use. k is computed in C2 and registered in C2 and C3.

The return stage collects each lane's old word over the k issue cycles of its beat. R1 loads sorted position p from
the old word of bank b at the end of any cycle in which bank b's B2 is valid with p set in its lane mask, so each lane
has its own enable. The exclusive prefix, lead flag, activity and original lane number of every position travel from D
in a four-stage delay line that is loaded with the beat's last issue, so it reaches R2 one edge after the last of the
beat's operations has left B2. R2 computes each lane's result, and R3 moves the results back to lane order and drives
the return link. Sorted position 0 always leads its segment, so it carries no prefix and has no ALU in R2.

Latency
-------

Let beat n be accepted at edge a(n) and need k(n) issue cycles. Beat n is loaded into D at edge
d(n) = a(n) + 7 + h(n), where h(n) is the sum of k(j) - 1 over every beat j ahead of it that is loaded into D at or
after edge a(n). It is returned to the receiver at edge d(n) + k(n) + 6. The latency is therefore

  14 + (k(n) - 1) + h(n) cycles.

Each beat ahead with k > 1 that has not reached D when a beat is accepted delays it by k - 1 cycles, and the beat's
own k adds k - 1 more. A beat is accepted only in a cycle without hold, so no beat already in D holds after that edge.
At most seven beats can be ahead of it in I to C3, so the longest latency is 14 + 7 + 7 x 7 = 70 cycles. Without bank
contention, meaning that neither the beat nor any beat ahead of it in the pipeline needs more than one issue cycle,
the latency is 14, which is 4 below the bound of 18. The testbench takes a beat as uncontended when no hold occurred
from its acceptance to its return. A stage may be added only where placed timing shows that it is needed, and the
uncontended latency must stay at 18 or below.

Dispatch and stalls
===================

A row group is a run of sorted active lanes in one row. Since lanes are sorted by address, the active lanes of one
row are adjacent, so a beat has at most one row group per row. A group holds at most two segments (word 0, then word
1) and becomes one row operation with an enable for each word. Each word's operand is the inclusive scan at the last
lane of that word's segment. Inactive lanes form no row group.

D holds a beat for k cycles, where k is the largest number of row groups that map to one bank, and k = 1 for a beat
with no active lane, which issues nothing and still returns a beat. In issue cycle t (0 to k - 1) every bank is
issued the group whose slot equals t, with its operation, bank row, word enables, word operands and the mask of
sorted lanes that it serves. Groups of one bank are issued in sorted address order. The order does not affect the
results because they are different rows.

The hold is high while D holds a beat and t < k - 1. While it is high, the front stages I to C3 keep their contents
through their clock gates and req_ready is low. D computes the hold's value for the next cycle from its issue counter
and the k of the beat that it holds or loads, and the hold itself is a register, so the front's clock gates are driven
from a flop. The same next-cycle value feeds the req_ready register. A beat with k > 1 therefore costs k - 1 cycles of
admission, which the CONFLICT_CYCLES counter records.

A window operation is injected at D, only while the whole pipeline is empty, as one row operation of the bank that
holds the word. Its operation is exchange. A window read enables no word, and a window write enables only its own
word.

Bank pipeline and forwarding
============================

Each bank is one 128 x 64 two-port SRAM and a two-word ALU. B0 holds the issued operation and drives the SRAM's read
address and read enable, and the SRAM captures them at the edge that loads B1. The read is enabled for every valid
operation in B0, even one whose row will be forwarded. B1 holds the operation, bank row, enables, operands and lane
masks beside the SRAM's own address register. In the cycle after B1 is loaded, the old row is selected and each
enabled word is computed as op(old word, operand), while a disabled word keeps its old value. B2 holds the new and the
old row and drives the SRAM write, with a mask of all ones over each enabled word, and the SRAM writes at the edge
after B2 is loaded. B3 holds a copy of B2's write for forwarding only.

A read and a write of the same row at one edge return corrupted read data in the whole row, whatever the write mask,
and the write lands. The SRAM model returns the stored row inverted in that case, so a missed forward shows in
simulation. The old row is therefore taken, in priority order,

1. from B2's new row, when B2 holds a valid operation on the same row, whether or not it writes (the earlier
   operation was issued one cycle before),
2. else from B3's new row, when B3 holds a valid write of the same row (two cycles before, whose write coincides with
   this operation's read),
3. else from the SRAM (three or more cycles before, whose write has landed before this operation's read).

B2 and B3 carry the full new row, so an operation that enabled one word forwards the other word unchanged. Both row
matches are compared one stage early (B0 against B1, and B0 against B2 with its write) and registered in B1. The only
single-cycle loop is from B2 through the forward select and the ALU back to B2. There are no other bypasses and no
stalls in the bank pipeline.

Return link and credits
=======================

Each accepted beat returns exactly one beat, in order. The return link has no ready signal. A return slot is reserved
at admission, so the back end never waits.

The credit counter holds 6 bits and is zero after a core reset. It gains one for each cycle in which the delayed
ret_credit is high and loses one for each accepted beat. A credit that would take it past 63 is dropped and sets the
sticky CREDIT_OVERFLOW flag. ret_credit passes through four plain flops before the counter, one more than the core's
reset synchronizer, so a credit that the receiver returns in the first cycle after rst_core_n rises reaches the
counter after the counter has left reset.

req_ready comes from a register that is high only with ENABLE set, a credit available in the next cycle, no hold in
the next cycle and no drain. The register's output is masked by the core's synchronized reset, so no beat is taken in
the first cycle of a reset.

Credit loop
-----------

A credit spent at edge e comes back to the same counter after the loop below, counted in edges from e. The figure d
is the receiver's own delay, from the edge at which it takes the return beat to the edge at which the ACU samples
the credit that frees its slot. A receiver that returns the credit from a register loaded with the beat has d = 1.

=================================================== ========
Step                                                Edges
=================================================== ========
request to return transfer                          14
receiver, return beat to sampled ret_credit         d
four credit flops                                   4
counter and req_ready register                      1
credit loop                                         19 + d
=================================================== ========

To accept one beat every cycle the receiver must have at least 19 + d credits, one for each edge of the loop. The
ACU requires at least 24 credits, which sustain one beat a cycle with a receiver delay of up to 5 cycles. The counter
can hold at most 63.

Command channel and clock crossing
==================================

CTRL, OPMAP and WINDOW_ADDR live in the fabric domain (hclk). Every access that needs the core is one command on a
four-phase handshake. The fabric drives cmd_req from a register, with the command type, address and data in
registers that have no reset and are loaded only when a command starts, so they stay stable while cmd_req is high.
cmd_req enters clk_core through a two-flop acu_sync, and the core copies the payload into its own registers, behind a
clock gate opened when it takes the command. The core answers with cmd_ack from a register. Its response data
register has no reset, is loaded one core cycle before cmd_ack rises and keeps its value through a core reset, so the
fabric never samples a word that changes under it. cmd_ack, core_in_reset, core_idle and the credit overflow flag
enter hclk through acu_sync, and the fabric loads the response only once it sees cmd_ack.

======================== ================================================================= =====
Command                  Core action                                                       Drain
======================== ================================================================= =====
MODE                     loads ENABLE, COUNT_ENABLE and OPMAP                              yes
WINDOW_READ              one row operation with no enabled word, returns the word          yes
WINDOW_WRITE             one row operation, exchange on one word                           yes
COUNTER_READ             returns one event counter, or 0 for an index above 4              no
COUNTER_CLEAR            clears every event counter                                        no
STATUS_CLEAR             clears the sticky credit overflow flag                            no
======================== ================================================================= =====

The two remaining type codes are acknowledged with no effect. The fabric never sends them.

The core takes a command when it is idle and armed and sees cmd_req high. Taking a command disarms it, and it is armed
again in any cycle in which its synchronized cmd_req is low, so a request left high from before is never served. A
draining command raises drain, which closes admission, and waits until no beat or operation is in I to R3. Because
req_ready is a register, one more beat can be accepted in the first cycle of the drain, so the pipeline is tested for
emptiness from the second cycle on. A MODE command then loads the mode registers, and drain stays high through that
edge, so admission reopens only with the new mode. A window command issues its row operation and keeps drain high
until the bank's B2 holds the operation, where the core takes the old word. The core then loads the response, raises
cmd_ack, waits for cmd_req to fall and drops cmd_ack. A draining command is thus ordered after every beat accepted
before it and before every beat accepted after it.

The fabric side runs from idle to request, captures the response when it sees the acknowledge, drops the request,
waits for the acknowledge to fall and then answers OKAY. If it sees core_in_reset while it waits to send a command, it
answers ERROR. If it sees core_in_reset during the request, it drops the request, waits for the acknowledge to be low
and answers ERROR. When it sees the acknowledge and core_in_reset together, the acknowledge wins, because the command
has then taken effect. After hresetn is released, and whenever the fabric sees core_in_reset fall, it sends a reload,
which is a MODE command with its own CTRL and OPMAP. The reload goes ahead of any software command, and a reload cut
by a core reset is sent again when core_in_reset falls. The core keeps ENABLE at 0 from either reset until it applies
a MODE command, so admission opens only with the fabric's values.

Resets
======

rst_core_n resets the core. It enters acu_reset_sync, three plain flops on clk_core, whose output is the core's
synchronous reset, so both its assertion and its release act on clk_core edges. hresetn is released on an hclk edge
by the system, as AHB-Lite requires, so the fabric logic uses it directly as a synchronous reset, timed as an hclk
input. The core takes a copy through a second acu_reset_sync (fabric_rst). Every register is a plain D flip-flop,
including those of the synchronizers, so every register is scannable.

Each reset must be held low for at least 32 hclk cycles (64 ns) with both clocks running (see Minimum length). A
reset of one domain alone does the following.

=========================== ====================================================================================
Reset                       Effect
=========================== ====================================================================================
rst_core_n alone            The core's reset is active from the third clk_core edge after the pin falls (the fourth
                            if the first synchronizer flop resolves late), and registers clear at the next edge. All
                            valid bits, the credit counter, the event counters, the credit overflow flag, the mode
                            registers (ENABLE = 0, COUNT_ENABLE = 0, OPMAP identity) and the command state clear,
                            cmd_ack falls and the core is disarmed. Beats in flight are dropped without a return
                            beat, and each row operation in flight is either written whole or not at all. SRAM
                            contents are otherwise kept, and so is the response data register. req_ready is low
                            from the first cycle of the reset. core_in_reset, a register, follows the reset one
                            edge later, so it falls at least one cycle after the reset ends and the core is armed
                            before the fabric reacts. core_idle reads 0 during the reset. The core runs again from
                            the fourth clk_core edge after the pin rises and opens admission when the reload
                            arrives.
hresetn alone               The fabric registers take their reset values at the first hclk edge with hresetn low
                            (the second, when the assertion misses the first). hreadyout is high and no transfer is
                            accepted. In the core, fabric_rst returns the mode registers to their reset values
                            and clears the admission register at the same edge, so no beat is taken under the
                            reset OPMAP, and returns the command state to idle, which drops
                            drain and cmd_ack. A command that has not issued its row operation is dropped. A window
                            operation already issued finishes in the bank, with no response data and no
                            acknowledge, and the next draining command waits for it like any other operation in
                            the pipeline. Beats in flight finish normally. The event counters and the credit
                            overflow flag keep their values. A transfer whose address phase is at the first hclk
                            edge after release is served, after the reload.
=========================== ====================================================================================

The core keeps arming while fabric_rst acts. This matters because the reload after hresetn can raise cmd_req, and the
core's synchronized copy of it, before fabric_rst has ended in the core. A core that could arm only after fabric_rst
ended would then never see cmd_req low, and the handshake would deadlock. The command handshake model found this
case (see Protocol models).

A command cut by either reset takes full effect or none, never a partial row. Which of the two happens is free, and an
ERROR response does not mean that the command had no effect.

Minimum length
--------------

A reset must last a round trip across the clock boundary, not only until the other domain has seen it. hresetn must
be held until the core has seen fabric_rst, the core's synchronized cmd_req is low and the fabric's synchronized
cmd_ack is low. At power-on this also flushes the fabric's acknowledge synchronizer, whose flops have no reset.
rst_core_n must be held until the fabric has seen core_in_reset, has dropped cmd_req, and the drop has reached the
core. A reset released earlier can leave a request up that the core never serves, or let the fabric take a stale
acknowledge for a new command.

The counts below are worst cases. A synchronizer is counted as one edge more than its flops, for a first flop that
resolves late, and an asynchronous assertion as one edge more than it needs, for a missed setup.

============================================================= ============ ============
Step, hresetn                                                 hclk cycles  clk_core
                                                                           cycles
============================================================= ============ ============
fabric registers reset, cmd_req low                           2
fabric_rst active in the core                                              4
command state idle, cmd_ack low                                            1
cmd_ack low at the fabric's synchronizer output               3
round trip                                                    3            5
============================================================= ============ ============

In parallel, cmd_req low reaches the core's synchronizer output after 2 hclk and 3 clk_core cycles, which is shorter.
The hresetn round trip is 3 x 2 + 5 x 0.943 = 10.7 ns at 943 ps and 3 x 2 + 5 x 0.833 = 10.2 ns at 833 ps, or 6
hclk cycles in both grades.

============================================================= ============ ============
Step, rst_core_n                                              hclk cycles  clk_core
                                                                           cycles
============================================================= ============ ============
core reset active                                                          4
core_in_reset high, cmd_ack low                                            1
core_in_reset at the fabric's synchronizer output             3
fabric drops cmd_req                                          1
cmd_req low at the core's synchronizer output                              3
round trip                                                    4            8
============================================================= ============ ============

The rst_core_n round trip is 4 x 2 + 8 x 0.943 = 15.5 ns at 943 ps and 4 x 2 + 8 x 0.833 = 14.7 ns at 833 ps, or 8
hclk cycles in both grades. It also covers cmd_ack low at the fabric (5 clk_core and 3 hclk cycles), the four
ret_credit flops, which have no reset, and the one edge at which every valid bit, counter and command state clears.
The minimum of 32 hclk cycles is four times the longer round trip. The drain of the pipeline is not part of either,
because fabric_rst drops an unissued command instead of waiting for the drain, which can take about 70 clk_core
cycles (66 ns at 943 ps, 58 ns at 833 ps) with eight beats of k = 8 in I to D. Both clocks must run during a reset,
because every reset acts on clock edges.

Clocks, scan and clock gating
=============================

========== ========= ========================= ============================== ==================================
Clock      Period    Uncertainty (setup/hold)  Drives                         Mode and grade
========== ========= ========================= ============================== ==================================
clk_core   943 ps    28 ps / 10 ps             every unit but acu_ahb         func, acu
clk_core   833 ps    28 ps / 10 ps             every unit but acu_ahb         func, acu_fast
hclk       2 ns      40 ps / 40 ps             acu_ahb                        func, both grades
clk_core   10 ns     28 ps / 10 ps             scan shift                     shift, both grades
hclk       10 ns     40 ps / 40 ps             scan shift                     shift, both grades
========== ========= ========================= ============================== ==================================

The functional constraints read the core period in ps from the environment variable CORE_PERIOD, which has no
default, so nothing is timed at a grade that was not chosen. Each grade's sign-off configuration sets it, and
synthesis and layout run at 833 ps. Setup is timed at SS with 5% OCV and hold at FF in both grades.

clk_core and hclk are asynchronous. The only paths between them are cmd_req into its synchronizer, the command
payload into the core's copy, cmd_ack, core_in_reset, core_idle and the credit overflow flag into their synchronizers,
the response data into the fabric's register, and hresetn into the core's reset synchronizer. Each is bounded by
set_max_delay -ignore_clock_latency with set_false_path -hold, and none is a full false path. The bound is one core
period of the grade (943 ps for acu, 833 ps for acu_fast) for every crossing but hresetn, so a payload settles well
before the two synchronizer edges of the request or acknowledge that guards it. hresetn gets one hclk period to the
core's synchronizer. rst_core_n is asynchronous at the pin and reaches only its own synchronizer. It keeps a core
input's 380 ps budget and is bounded by one core period in the same way. Hold is not checked on these paths, because
the clocks are unrelated and the receiving side samples only after the synchronizer edges. scan_en is held at 0 in
func mode.

After the floorplan every flop is swapped for a scan flop. After the first global placement the flops are stitched by
location into 16 chains on clk_core and one on hclk, so no chain crosses a clock. ASAP7's scan flop has only a QN
output, so each chain inverts at every flop. Shift runs at 100 MHz on both clocks.

Clock gates are instantiated through acu_clock_gate with scan_en as test enable, so every gated clock runs during
shift. There is one gate for each front stage, for each bank's B0 to B3 data, for each R1 position, for the delay
line, for R2 and R3, and for the event counters, whose gate is enabled by COUNT_ENABLE with an event, or by a clear.
Resets act synchronously, so the reset synchronizers shift like any other flop and no reset control is needed during
scan.

Clock tree
----------

clk_core's tree is built after placement with the SRAMs' clock pins set aside. Its leaves are BUFx6f (LVT), each
clocking up to 32 registers within 30 um, and the levels above them are BUFx12f. Each of the 58 clock gates starts a
gated tree of its own on a BUFx12f, balanced against the free tree. The 54 spare flops are sinks like any register.
The SRAMs hang on a trunk of their own from the clk_core pin's net (see Budgets). hclk has a tree of the same cells.

The plan follows the tree's power. In release 1.2 the leaves were BUFx12f with clusters of at most 20 registers
within 20 um, so 857 leaves clocked 10 or 11 registers each and drew more power inside the buffers (3.7 mW) than in
switching their nets (2.4 mW), whose load is mostly the registers' clock pins. BUFx6f leaves have about half the
input load and internal power, and drive 32 clock pins and 30 um of wire with a slew of at most about 50 ps at SS.
Larger clusters (40 within 35 um) raised the skew to 45 ps and the hold buffers by a third for no saving, and BUFx4f or
RVT leaves needed more buffers (runs p1 to p16).

=================================== ========================== ==========================
Figure (run r33)                    SS                         FF
=================================== ========================== ==========================
clk_core registers' insertion       208.4 to 236.2 ps          114.3 to 134.4 ps
mean, skew                          222.0 ps, 27.8 ps          123.5 ps, 20.1 ps
SRAM clock pins                     145.5 to 161.8 ps          89.6 to 106.0 ps
worst port register from the mean   +10.2 ps (bar 41.7 ps)     +7.4 ps
hclk registers' insertion           141.9 to 143.8 ps          80.4 to 87.4 ps
=================================== ========================== ==========================

In run r33 the trees of both clocks and the SRAMs' clock have 814 cells (661 BUFx6f, 152 BUFx12f and the SRAM trunk's
BUFx16f), against 1,025 in release 1.2. The slowest clock edge at a register is 39.4 ps, at SS. The hold repair pads
with the kit's RVT delay cells (HB1xp67 to HB4xp67), which are barred from every other repair.

Floorplan
=========

The data flow is bit-sliced. Data moves between lanes, never between bits, so each operand bit gets one horizontal
band that runs west to east through the ports, I, the sorter, the scan, dispatch and the bank stages to the SRAMs,
and back west through the return stages. Bits 0 to 15 lie south and bits 16 to 31 north of a central control band
that holds addresses, valid bits, compares, ranks, the bank plan, credits and counters. Compare results, segment
flags, carries and forward selects run north and south from it, so no steering net is longer than half the height.

Outline
-------

The standard cells at synthesis are about 6,500 um\ :sup:`2` (est., from about 52,000 cells). Each SRAM is 8.36 x 33.6
um = 280.9 um\ :sup:`2`, so the eight take 2,247 um\ :sup:`2` and the design about 8,747 um\ :sup:`2` (est.). At 56%
utilization the core needs 8,747 / 0.56 = 15,620 um\ :sup:`2` (est.). A core 1.5 times as tall as wide then has a
width of sqrt(15,620 / 1.5) = 102.0 um and a height of 153.1 um. Snapped to the ASAP7 site (0.054 um) and row (0.270
um), the core is 1,890 sites by 567 rows.

================= ======================== ==================================================
Item              Value                    Derivation
================= ======================== ==================================================
core              102.06 x 153.09 um       1,890 x 0.054 and 567 x 0.270, ratio exactly 1.5
core area         15,624 um\ :sup:`2`      utilization 8,747 / 15,624 = 56.0% (est.)
core offset       1.08 um east-west, 1.62  kept in the ratio 1 to 1.5 so that the die keeps it
                  um north-south
die (outline)     104.22 x 156.33 um       ratio 1.5
================= ======================== ==================================================

The first synthesis replaced these estimates. Its standard cells take 5,927 um\ :sup:`2` (41,235 cells), so the
design takes 8,174 um\ :sup:`2` with the SRAMs, and 56% of it gives a core of 98.658 x 147.960 um (1,827 sites by
548 rows, 14,597 um\ :sup:`2`, aspect 1.4997) inside a die of 100.818 x 150.120 um (15,135 um\ :sup:`2`). This
outline is frozen with the RTL, which is frozen at commit 75a46e6 of the repository; a later RTL change needs a reason
from a report, a review or a failing test.

The swap to scan flops adds 0.073 um\ :sup:`2` per flop (SDFHx1 against DFFHQNx1). With about 9,400 flops (est.) the
cells grow by about 690 um\ :sup:`2`, and utilization after the swap is about 60% (est.). The outline is fixed and
does not grow.

SRAM placement
--------------

The eight SRAMs stand in two columns of four at the east edge, in orientation R0, so their pins face west. The SRAMs
of a column stand four rows (1.08 um) apart, because abutted SRAMs have their M4 obstructions and supply pins meet,
which the router reports. A column is 4 x 33.6 + 3 x 1.08 = 137.64 um tall and is centred on the core's height to
the nearest row. The outer column touches the core's east edge (x = 93.7 um in the core), and the inner
column stands 4 um west of it (x = 81.3 um), so the block is 2 x 8.36 + 4 = 20.72 um wide. The 4 um channel carries
no cells. It lets the outer column's pins reach the logic, on M5 and M6 over the inner column, whose obstructions
cover M1 to M4 only. Standard cells are kept 2 um away from the block on its west, north and south sides.

Banks 0 to 3 are placed in the inner column and banks 4 to 7 in the outer column, from south to north. The outer
banks' read data travels 12.4 um farther, which the SRAM read budget covers.

Bit bands
---------

Per operand bit, the sliced stages hold 196 flops, which the slice script fixes in place: 8 in I, 24 in S1 to S3, 24
in C1 to C3, 8 in D, 80 in B0 to B3 (10 per bank), 28 in the delay line (positions 1 to 7) and 24 in R1 to R3. With
the crossbars and ALUs of one bit (about 80 um\ :sup:`2`, est.) and 196 flops at 0.29 um\ :sup:`2`, one bit takes about
137 um\ :sup:`2` (est.), so the 32 bits take about 4,380 um\ :sup:`2` or 67% of the cells (est.).

The slice script gives the bit bands the share of the rows that the sliced flops have among all flops, within 60% to
90%, and the control band the rest. With 6,272 sliced flops out of about 9,400 (est.), the bits get
floor(0.667 x 567 / 32) = 11 rows each.

=============== ========================= ========================== ===========================
Band            Rows (est.)               Height (est.)              Position, core y (est.)
=============== ========================= ========================== ===========================
bit b, 0 to 15  11 each (rows 11b to       2.97 um                    2.97b to 2.97b + 2.97 um
                11b + 10)
control         215 (rows 176 to 390)     58.05 um                   47.52 to 105.57 um
bit b, 16 to 31 11 each (rows 391 +        2.97 um                    105.57 + 2.97(b - 16) um
                11(b - 16) onwards)
=============== ========================= ========================== ===========================

Beside the SRAM block a band row is 102.06 - 20.72 - 2 = 79.34 um long. The 196 fixed scan flops of one bit are
265 um long (1.35 um each), 30% of a band's 873 um of row, and with the bit's other cells the band is about 58% full
before the swap to scan flops and 64% after it (est.). The control band holds the remaining 2,120 um\ :sup:`2` (est.)
in 4,610 um\ :sup:`2` of rows, about 46% (est.). The operand bit is the last index of every sliced register. Synthesis
names a packed two-dimensional register with one flattened index (r1_old[69] is position 2, bit 5), so the slice
script finds the flops by name and takes the bit as the index modulo 32. The placed database must show every such
flop inside its own band.

The bands of release 1.0's layout (r08) follow these estimates except for the control band, which took 196 rows
(48.60 to 101.52 um) because 6,272 of the 9,022 flops are sliced, and each bit kept its 11 rows. The figure below
shows bands 0 to 5 of r08 from the west edge to the SRAM block, drawn by ``make bands-image``. The sliced flops are
coloured by bit, and the label under each column names the stages whose flops stand there. The return stages share
the columns of I and of the bank stages.


.. image:: bands.png
   :alt: bit bands 0 to 5 of the final layout, sliced flops coloured by bit

Spare cells
-----------

The base layers carry spare cells, so that a late change of function can be made in metal alone (see *ACU
Integration*, Metal-only ECO). They are placed between global and detailed placement by ``flow/spares.tcl``, in
54 clusters on a grid of 6 columns by 9 rows, a pitch of 9.49 um east-west and 16.44 um north-south. The grid
covers the west three quarters of the standard-cell area, up to the column of the bank stages' first flops. East
of it lie the bank pipelines at the bands' east ends, where the global route overflows most, and no fixed cell is
added there. Each cell takes the free site nearest its cluster's grid point that no fixed cell and no via stack of
the grid covers, and is then fixed, so a cluster spreads over neighbouring rows where sliced flops crowd it.

Late fixes in this design most often touch the compares and selects of the sorter and the scan, the bank ALU,
the event counters and the register decode. Synthesis builds these from inverters (9,365 of 40,362 cells at
r12), AND-OR and OR-AND gates (about 6,000), XOR and XNOR gates (1,420) and two-input gates, so each cluster
holds the smallest of those kinds:

=============== ============================ ======= ===================================================
Kind            Cell                         Count   Use
=============== ============================ ======= ===================================================
nand2_0, _1     NAND2x1_ASAP7_75t_R          2       any function, with the inverters
nor2_0, _1      NOR2x1_ASAP7_75t_R           2       any function, with the inverters
inv_0, _1       INVx1_ASAP7_75t_R            2       polarity, and the QN of a flop
buf             BUFx2_ASAP7_75t_R            1       a long or loaded new net
ao21            AO21x1_ASAP7_75t_R           1       enable and select terms
oa21            OA21x2_ASAP7_75t_R           1       enable and select terms
ao22            AO22x1_ASAP7_75t_R           1       a two-way multiplexer
xor2            XOR2x2_ASAP7_75t_R           1       compares, parity, an adder bit
flop            DFFHQNx1_ASAP7_75t_R         1       a new state bit
tie, tie_b      TIELOx1_ASAP7_75t_R          2       hold the inputs of the two halves low
=============== ============================ ======= ===================================================

That is 14 cells and 1.37 um\ :sup:`2` a cluster, 756 cells and 74.0 um\ :sup:`2` in all, 1.4% of the placed
cells and 0.9% of their area. A cluster thus holds enough for a change of one register and a few gates, and
about four clusters lie within 20 um of any cell west of the bank stages, and the nearest within 25 um of
any bank stage. The spares are RVT cells, never SLVT, so their leakage stays
low and the SLVT share is not spent on them.

Every spare is named spare_N_KIND, N being the cluster. The inputs of each gate are tied low by the tie cell of
its half, and its outputs are open. The gates and the tie cells carry dont_touch, so repair leaves them alone.

The spare flop is a register of clk_core from placement on. Its clock pin is joined to clk_core's net when it is
placed, its D is tied low by the tie cell of its half, and its output is open, so the clock tree builder clocks it
from a nearby leaf like any other register. It carries no dont_touch while the tree is built, because the tree
builder refuses to move the clock pin of a dont_touch flop, and it is marked dont_touch as soon as the tree is
built, so that no later repair resizes or removes it. An ECO that uses it joins only its D and its output, so the
clock tree stays as released. Only a register clocked by clk_core outside every clock gate can take a spare flop.

Spare flops are not scan flops and are on no scan chain, for three reasons. The chains are stitched after the
first global placement, before the spares exist, and are ordered by place within their strips. A spare on a chain
would drive the next flop's scan input, so its output would not be open and an ECO would have to keep that
connection. An unused spare holds a constant, which needs no test. The cost falls on a used spare: the register
that it holds is not scanned, so the chip's test program loses that register's coverage and must take its value
in capture as unknown. Each ECO that uses spare flops lists those registers.

A used spare flop has the design's reset in its next-state logic, as every register of this design has. The RTL
resets synchronously, so the reset is one input of the register's D cone, which the ECO maps onto spare gates
with the rest of the cone. No register of the design has an asynchronous reset, and a spare flop needs no reset
pin.

The figure shows the spare cells of run s10's final DEF, drawn by ``make spares-image``.

.. image:: spares.png
   :alt: spare cell clusters of the final layout, west of the bank stages

Pins
----

================ ============================================================================================
Edge             Pins, in order
================ ============================================================================================
west, bit bands  In the band of bit b, south to north: req_lane_data and ret_lane_data of lane 0, then lane 1,
                 and so on to lane 7 (16 pins spread evenly over the band's 2.97 um, 0.186 um apart, on M4).
west, control    South to north: req_valid, req_ready, req_opcode, req_tag, req_lane_valid, req_lane_addr of
                 lanes 0 to 3, clk_core, rst_core_n, req_lane_addr of lanes 4 to 7, ret_valid, ret_credit,
                 ret_tag, ret_lane_valid (125 pins spread evenly over the control band, 0.423 um apart on r08,
                 on M4).
north            West to east, spread evenly over the 79 um west of the SRAM block (0.642 um apart, on M5):
                 scan_in and scan_out of chains 0 to 7 in pairs, scan_en, hsel, hwrite, hready, htrans, hsize,
                 haddr, hwdata, hclk, hresetn, hrdata, hreadyout, hresp, scan_in and scan_out of chain 16
                 (the hclk chain), then of chains 8 to 15 (123 pins). The fabric logic sits under them.
east, south      none
================ ============================================================================================

Power grid and IR drop
----------------------

Power uses M1 and M2 rails along the rows, an M8 strap over every rail, M9 straps across the whole core, and a macro
grid of M5 and M8 straps over the SRAMs' M4 supply stripes. Signals route on M2 to M7 only. The M9 straps are the
block's supply pins, and the supply enters over them.

Each rail reaches M9 through a stacked via under every M9 strap of its net. It reaches its own M8 strap through a
stack of the same vias under every M9 strap of the other net, in the column that the other net's stacks already take
from the signals, and in each end stretch longer than 2.7 um. Its feed points thus stand 2.0 and 8.8 um apart in
turn. The M8 strap joins every M9 strap of its net that it crosses. The grid generator builds the rails, the M9 straps
and their stacks, and flow/pdn_straps.tcl then adds the M8 straps, their joins and their stacks, because the
generator drops the rail stacks within about 0.5 um of an M8 strap (run g1).

================================= ======== =================== ======= ==============================================
Shapes                            Width    Pitch, each net     Count   Note
================================= ======== =================== ======= ==============================================
M1 and M2 rails                   0.018 um 0.54 um             549     VDD and VSS alternate by row
M8 straps over the rails          0.20 um  0.54 um             549     0.07 um of M8 between VDD and VSS
M9 straps                         1.0 um   10.8 um             9 a net VDD and VSS 2.0 um apart, both over each
                                                                       SRAM column
M8 straps over the SRAMs          1.0 um   5.4 um              \-      macro grid
M5 straps over the SRAMs          0.12 um  2.4 um              \-      macro grid, on the M4 supply stripes
stack from rail to M9             \-       under each M9 strap 3,891   two cuts on V2 to V4 and V6 to V8, one on V5,
                                                                       46 ohm
stack from rail to M8             \-       under each M9 strap 4,989   the same vias up to V7, 43 ohm
                                           of the other net,
                                           row ends
join from M8 to M9                \-       each crossing       3,891   6 V8 cuts beside the stack's 2, 0.8 ohm
================================= ======== =================== ======= ==============================================

Via resistances are the platform's per cut (17.2 ohm on V2 and V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8).

The drop is budgeted at 3% of the 0.7 V nominal supply, 21 mV, on VDD and on VSS separately. The SRAMs draw 2.5 mW
each at full read and write rate, 3.6 mA at 0.7 V on each net. The four SRAMs of a column take 14.3 mA through that
column's M9 strap of each net, and each SRAM takes it in over six M8 straps of each net, 0.6 mA each. The logic draws
41 mW, the workload's 107.9 mW at the typical corner less the 67.2 mW reported as macro power (r08), so 58 mA over the
12,480 um\ :sup:`2` outside the SRAM block, or 4.65 uA/um\ :sup:`2`. A rail serves 0.54 um of row height, so it
carries 2.5 uA/um, taken as 5 uA/um in the densest bands (est.). Each feed point serves 5.4 um of rail on average,
27 uA at most, and each core M9 strap takes in about 7 mA from its 10.8 um of core. An M8 strap carries the current
of each of its stacks to the nearer join, 2.0 um away, about 22 uA.

=================================================== ===================================================== =========
Path, densest rows                                  Derivation                                            Drop
=================================================== ===================================================== =========
M1 and M2 rail between feed points 8.8 um apart     5 uA/um on a 28 ohm/um rail pair, i r L x L / 8       1.4 mV
stack from rail to M8 or M9 (46 ohm)                27 uA per stack                                       1.2 mV
M8 strap to its join (1.7 ohm/um)                   22 uA over 2.0 um                                     0.1 mV
via stacks M9 to M4 over an SRAM (46 ohm each)      3.6 mA over 90 stacks (two straps a net, 45 stripes)  1.9 mV
=================================================== ===================================================== =========

The rows' worst drop is thus about 2.7 mV (est.), 13% of the budget, and the SRAMs' about 1.9 mV (est.). The M9
straps add nothing, since the chip feeds them along their whole length, and the chip's own drop down to them adds to
the block's.

At 833 ps the specification assumes 2.83 mW per SRAM, the 2.5 mW scaled with the access rate by 943 / 833 = 1.13.
The SRAM current becomes 4.04 mA on each net, and the drop of the via stacks over an SRAM 4.04 mA / 90 x 46 ohm =
2.1 mV (est.). The logic's switching power grows in the same ratio and its leakage does not, so the rows' drop grows
by at most 13%, to about 3.0 mV (est.), 14% of the budget.

On release 1.0's layout the sign-off run r08 measured 8.3 mV (1.19%) on VDD and 9.6 mV (1.37%) on VSS, both at the
SRAM of bank 5, with the worst standard cells, clock buffers, at 3.9 mV on both nets, as the checks on the layout of
run g3 had. With M8 only over the SRAMs the same checks had measured 1.52% and 2.59% (r06), the worst at the memory
clock buffer of bank 6. Clock buffers draw more than the rows' mean. The SRAM nodes read more than the estimate,
because the workload gives each SRAM 5.9 mW by its typical-only Liberty view rather than 2.5 mW, and the estimate
leaves out the M5 straps and the SRAM's own M4 stripes. On that layout the memory grid set the block's worst drop.
On the layout that serves both grades, sign-off in run r11 measured 10.4 mV (1.49%) on VDD and 12.3 mV (1.76%) on
VSS at 943 ps, and 11.6 mV (1.66%) and 13.8 mV (1.97%) at 833 ps (est.). At both periods the worst node of each net
is the clock buffer clkbuf_0__09573_ at x = 55.8 um near the die's middle height, not an SRAM.

The stacks stand in 21 columns, each about 0.15 um wide on M3 to M7: the 18 under the M9 straps, where every rail now
has a stack of one net or the other, and three at the ends of the rows. The global router counts their pads against
its adjusted capacity, and 424 gcell edges exceed it by one track, all with free tracks. The detailed router's first
pass was clean (run g3).

Budgets
=======

Stage budget
------------

====================================================== =========== =========== =========== ===========
Item                                                   LVT, 943 ps RVT, 943 ps LVT, 833 ps RVT, 833 ps
====================================================== =========== =========== =========== ===========
clock period                                           943 ps      943 ps      833 ps      833 ps
setup uncertainty                                      -28         -28         -28         -28
5% derate, taken as 5% of the period                   -47         -47         -42         -42
left for flops, logic and wire                         868         868         763         763
scan flop clock-to-QN and setup at SS (SDFHx1)         -100        -135        -100        -135
logic and wire in one stage                            768 ps      733 ps      663 ps      628 ps
====================================================== =========== =========== =========== ===========

The flop figures are representative of 73 to 90 ps clock-to-QN with 23 to 26 ps setup in LVT, and 97 to 118 ps with
32 to 36 ps in RVT. Every stage's logic and wire must fit in about 730 to 770 ps at 943 ps and in about 630 to 660 ps
at 833 ps, depending on the flops' threshold voltage. With the slowest flops of each range the figures fall to 752
and 714 ps at 943 ps and to 647 and 609 ps at 833 ps, so a stage near the limit uses LVT flops. The layout is closed
at 833 ps, so the 833 ps columns bind. Timed at 943 ps, the same layout has 110 ps more on every setup path within
clk_core, and its hold checks are the same in both grades.

The SRAM read path is the tightest. The SRAM's clock to read data is 218 ps in its typical-only view, taken as 240 ps
with a 10% derate (est.). At 943 ps that leaves 868 - 240 - 36 = 592 ps for up to about 150 um of wire, the forward
select and the ALU in the cycle after B1 is loaded, and at 833 ps it leaves 763 - 240 - 36 = 487 ps (est.).

Each SRAM's clock pins have a buffer of their own, in a column 6 um west of the western SRAMs. In releases 1.0 and
1.1 it was fed from the register tree. On release 1.0's layout, four levels above a leaf, the SRAM's clock arrived
27 ps after B2's registers at SS, and timed at 833 ps the read path into B2 missed by 63.2 ps (run r10, est.). In
release 1.1, two buffers below the clk_core pin, it arrived within 2 ps of B2's registers, at about 200 ps, and the
read path into B2 had 48 to 65 ps of slack at 833 ps (f1, est.). From release 1.2 the eight buffers hang on a trunk
of their own, a BUFx16f beside the tree's root fed from the clk_core pin's net, so that the SRAMs are clocked at 161
to 176 ps at SS and B2's registers at 267 to 273 ps (run s10). The paths into the SRAM (address, write data and mask
from B0 and B2) lose that lead, and keep 161 to 192 ps against the SRAM's 50 ps setup at 833 ps, and its inputs' hold
at FF 17 to 25 ps (s10, est.).

The 10% derate on the SRAM's delays is the project's allowance for its typical-only view. The kit's own cells slow by
1.4 to 1.5 times from TT to SS. With the SRAM's delays and checks taken 1.5 times late (``make sram-whatif``, a timing
what-if, not a sign-off figure), the read path into B2 misses by 16 to 34 ps at 833 ps on s10 (22 to 39 ps in release
1.1) and passes at 943 ps, while the paths into the SRAM keep 136 ps or more. The lead did not all reach the read
path: where it no longer bound, the repair left it slower. The layout therefore takes the SRAM's setup checks 1.5
times late throughout, and from release 1.3 every repair from the clock tree on takes its delays 1.5 times late as
well (runs p13 to p15), so that the repair keeps the read whole. In run r33 the read into B2 takes -0.7 to +31.0 ps
in the what-if at 833 ps and misses in bank 3 alone, with the SRAMs clocked at 157 to 175 ps and B2's registers at
246 to 254 ps at SS (late arrivals). The routed repair, whose own timing takes the SRAM 1.5 times late as the
what-if does, worked on g_bank[3].u_bank.b2_new[30] as its worst end and ended at -3.47 ps, so on this placement it
did not keep that read whole. The 1.2 GHz grade rests on the SRAM's SS behaviour more than the 1.06 GHz grade does.

Other budgets
-------------

================= ================================================================================================
Budget            Figure
================= ================================================================================================
ports             req\_ inputs 380 ps, ret_credit 470 ps, core outputs 470 ps, AHB-Lite 1.0 ns both ways, driver
                  BUFx2_ASAP7_75t_R, load 5 fF, the same in both grades
latency           14 cycles, 18 at most without bank contention
throughput        one beat a cycle, up to eight row updates a cycle when rows spread over the banks
credits           at least 24, at most 63
cells             about 52,000 placed (est.), at most 104,000
threshold voltage SLVT at most 28% of cells, LVT unrestricted
power and IR      2.5 mW per SRAM at 943 ps and 2.83 mW at 833 ps, each at full read and write rate, static drop
                  within 3% on each rail
================= ================================================================================================

The port budgets leave the room below inside the macro, the period less the budget and the setup uncertainty.

======================================= ========= ========= ==========================
Path inside the macro                   At 943 ps At 833 ps Derivation
======================================= ========= ========= ==========================
request input                           535 ps    425 ps    period - 380 - 28
ret_credit, or a core output            445 ps    335 ps    period - 470 - 28
AHB-Lite input or output                960 ps    960 ps    2,000 - 1,000 - 40
======================================= ========= ========= ==========================

Power
=====

Power is measured by sign-off on the final netlist with its extracted parasitics, at the typical corner, in
functional mode, with the activity of the testbench's workload (test=workload) simulated on that netlist at the
grade's period. ``make power-table`` sums every instance of a sign-off run by unit and by cell class, and fails
unless its sums equal the run's reported totals within 0.5%. Registers, clock gates and SRAMs carry their unit in
their names. Every other cell takes the unit of the nearest registers that its output reaches through logic, or
failing that of those that feed it, and a clock buffer takes the unit of its sinks where they all belong to one.

The figures below are from run r33, the closing sign-off of release 1.3. The SRAM's figures rest on its
typical-only Liberty view and are estimates. Sign-off adds the specification's 2.5 mW per SRAM at 943 ps (2.83 mW
at 833 ps) to the power that the view gives it.

Workload
--------

The workload starts with both resets and writes every word of the banks with 256 beats of exchange. It then offers
1,400 beats at one beat a cycle, with the operation drawn from all eight opcodes. Every lane of every beat is active
and goes to its own bank, at a random row and word, so each beat updates one row in each of the eight banks, and the
receiver returns each credit without delay. After these beats 400 more are offered while OPMAP is rewritten over
AHB-Lite, the unit drains and the event counters are read back. At 943 ps the run lasts 2,392 ns (2,536 clk_core
cycles) and accepts 2,057 beats, so the figures are averages over start, full rate and drain. The front stages'
clock gates are enabled in 81% of the cycles and the banks' in 76%.

Budget by unit
--------------

=================================== ====== ========= ========= ======================
Unit                                Cells  At 943 ps At 833 ps Release 1.2, 943 ps
=================================== ====== ========= ========= ======================
acu_request                         1,300  1.07 mW   1.20 mW   1.56 mW
acu_sorter                          4,685  3.80      4.23      4.17
acu_scan                            9,437  5.03      5.60      5.71
acu_dispatch                        1,457  1.17      1.30      1.29
acu_bank, logic of one bank         2,644  1.92 to   2.13 to   2.08 to 2.30
                                    to     2.06      2.29
                                    2,863
acu_return                          12,892 8.23      9.16      9.50
acu_command                         1,602  0.39      0.44      0.45
acu_ahb                             847    0.15      0.14      0.17
reset synchronizers                 22     0.01      0.01      0.01
clock tree shared by units          41     0.46      0.52      0.56
spare cells and their clock leaves  768    0.15      0.17      0.00
logic                               55,248 36.18     40.27     41.19
SRAMs, eight (est.)                 8      67.26     75.99     67.21
total                                      103.44    116.26    108.40
=================================== ====== ========= ========= ======================

Budget by cell class
--------------------

=================================== ====== ========= ========= ======================
Class                               Cells  At 943 ps At 833 ps Release 1.2, 943 ps
=================================== ====== ========= ========= ======================
scan flops (SDFHx1 to SDFHx3)       9,022  15.55 mW  17.32 mW  15.54 mW
clock gates (ICGx1)                 58     0.12      0.13      0.12
clock buffers                       814    6.36      7.09      9.79
hold buffers                        5,130  0.81      0.90      1.54
repair buffers                      6,094  3.82      4.25      4.22
logic rebuilt by the repairs        3,370  1.22      1.35      0.64
port buffers                        757    0.38      0.43      0.36
slew buffers                        7      0.01      0.01      0.04
synthesized logic                   29,240 7.83      8.71      8.94
spare cells                         756    0.07      0.08      0.00
clock network (buffers and gates)          6.48      7.22      9.90
=================================== ====== ========= ========= ======================

The flops draw most of their power inside, at each clock edge (12.8 of 15.6 mW at 943 ps), and the workload clocks
nearly all of them in most cycles. The clock buffers count the 12 leaves that clock spare flops alone.

Leakage
-------

The repairs use SLVT cells where they need speed, and leave many of them on paths that no longer need it. After the
routed repair, the layout's last step therefore moves an SLVT cell to its LVT twin, which has the same pins and
differs only in its implant layers, wherever every path through the cell keeps 30 ps of setup slack at 833 ps in the
repair's own timing (the SRAM's delays 1.5 times late). Flops, cells with a pin on a clock net, cells on the paths
of any port and dont_touch cells stay as they are. Every end with less than 15 ps of hold keeps the hold that it
had, and no net gains a slew or capacitance violation. The ports keep their cells because their budgets are the
chip's, and a metal-only ECO that taps a port's path needs the room (runs vt1 to vt3).

``make leakage`` sums the logic's leakage by threshold voltage from the final netlist and the kit's Liberty at each
corner, with the default activity from the ports. The SRAMs, which have only a typical view, are left out (1.03 mW
at TT, est.), and 36 cells on SRAM read data (run r33) read no leakage because the SRAM's view gives their inputs no
state.

======================================== ================ ================ ================
Figure                                   Release 1.2, r17 Before, r21      Release 1.3, r33
======================================== ================ ================ ================
SLVT cells (share of placed cells)       10,237 (18.3%)   9,223 (16.6%)    4,229 (7.7%)
logic leakage at SS, make leakage        not measured     0.708 mW         0.497 mW
of it in SLVT cells                      not measured     0.561 mW         0.305 mW
logic leakage at TT, make leakage        not measured     0.105 mW         0.067 mW
logic leakage at TT, power table, 943 ps 0.127 mW         0.108 mW         0.071 mW
======================================== ================ ================ ================

The column before the step was measured on r21's final database, which is r29's layout before the step, because
neither ``make leakage`` nor sign-off ran on r33's layout before its step. By the step's own count r33's layout had
9,426 SLVT cells (17.1%) before it. On r21's layout the step cost acu_fast 3.5 ps of its worst setup slack at SS,
from 32.1 to 28.6 ps on the inclusive scan's second stage into its third (runs r21 and r29), left hold at FF as it
was, and kept every port's margin in the hand-off read-back. On r33's layout it moved the repair's own worst setup
slack (the SRAM's delays 1.5 times late) from -3.47 to -3.67 ps and left the repair's worst hold at 12.28 ps.
Leakage at SS is 7 to 7.5 times that at TT, so the slow, hot corner that a GPU budgets for gains most from it.

What the workload cannot show
-----------------------------

58 clock gates stand in front of 8,779 of the 9,022 flops: one for each front stage, four in each bank (B0 to B3),
one for each of the eight R1 positions, four for the delay line, one each for R2 and R3, two in acu_command and two
in acu_ahb. The workload keeps every lane and every bank busy whenever beats flow, so a gate opens in every cycle that
carries a beat, and no lane or bank idles while the others work. The figures therefore cannot show what gating saves
on idle lanes, banks or an idle unit, and no such saving is counted in them. Beats that combine lanes, use fewer
lanes or banks, or arrive below full rate are not measured, and AHB-Lite traffic is a few register accesses, so
acu_ahb's figure is close to its idle power.

Protocol models
===============

Two Murphi models check the bank pipeline, which reads a row and writes it back three cycles later, and the command
handshake between the two clock domains. make model runs both with rumur on four threads and fails on a
counterexample, a crash or a run longer than five minutes.

================== ================================================================== ============ ========
Model              Size                                                               States       Run time
================== ================================================================== ============ ========
bank pipeline      One bank, cycle by cycle: B0 to B3 with both forward flags, the    1,117,200    38 s
                   SRAM's read and write edges and its corrupted read. Two rows of
                   two words, values 0 and 1, add modulo 2 and exchange, any enable
                   pattern, an operation or none issued in every cycle.
command handshake  Fabric states idle, request, wait for acknowledge low and error,   524,896      6 s
                   with a pending reload. Core states idle, drain, issue and
                   acknowledge, with the armed flag. Payload and response registers
                   without reset. Each synchronizer is a delay of any length from any
                   power-on value. Either reset at any point, released after its
                   round trip. One software transfer at a time (MODE, WINDOW_READ,
                   WINDOW_WRITE, COUNTER_READ), two addresses, three values.
================== ================================================================== ============ ========

The bank pipeline model checks that the old row of every operation equals the value that a serial execution in issue
order gives, that no operation uses corrupted read data, that the array equals the serial execution whenever the
pipeline is empty, and that no state deadlocks. In writing it the following had to be fixed, and the design follows
it. The B2 forward does not require B1 to write, while the B3 forward requires B2 to write. The SRAM's read data is
ignored when either flag is set. A same-row read and write corrupt the whole row whatever the write mask, and the write
lands.

The command handshake model checks that the payload that the core uses is the one that the fabric sent, that an
acknowledge taken by the fabric belongs to its current command, that the core's mode equals the fabric's after every
MODE acknowledge and whenever the channel is quiet, that a window write answered OKAY is in memory and a window read
returns the memory's value, that a message that a state does not expect is an error, that no state deadlocks, and
that the channel always returns to quiet. It found one counterexample. With the core arming only outside fabric_rst,
the reload after hresetn reached the core before fabric_rst ended there, the core never saw cmd_req low, and the
channel deadlocked. The core now arms during fabric_rst as well (see Resets), and the testbench's resets runs with
hresetn release the reload into that window.

Both models were also run on variants with one fault each, and every variant failed: no B3 forward, B3 ahead of B2,
the B2 forward flag compared against B2 instead of B1, a B2 forward of the enabled words only, payload reset by
hresetn, a stale acknowledge taken, no reload after a core reset, a core that ignores hresetn or keeps its command
through it, and each reset released before its round trip.

The bank pipeline model leaves out the lane masks, the window flag, the collector, R1 to R3, the delay line, the
dispatch, reset and more rows. Three values per word did not finish in ten minutes. The command handshake model leaves
out the request beats (a drain waits only for a window operation in flight), AHB-Lite transfers that do not need the
core, bus timing, COUNTER_CLEAR and STATUS_CLEAR, and rows (each row operation writes one word atomically). The
testbench covers these parts.
