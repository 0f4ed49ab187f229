=============
ACU Interface
=============

The ACU is seen through four interfaces. The request link and the return link carry beats on clk_core, AHB-Lite
on hclk reaches the registers, and the scan ports serve test. This document gives what is seen at the ports and
registers, with the outcome wherever requests can meet on one address or resource. The design behind it is in *ACU
Specification*.

Parameter
=========

========== ======= ======= ====================================================================================
Name       Range   Built   Meaning
========== ======= ======= ====================================================================================
NUM_BANKS  4 to 8  8       banks of 256 words, capacity 256 x NUM_BANKS words, 4 to 7 simulated only
========== ======= ======= ====================================================================================

Ports
=====

Lane l of a packed lane port is at [11l+10:11l] (address) or [32l+31:32l] (data). Every input except the clocks and
resets is sampled on the rising edge of its clock.

===================== ========= ===== ========= =================================================================
Name                  Direction Width Clock     Meaning
===================== ========= ===== ========= =================================================================
clk_core              in        1               core clock, 943 ps (acu) or 833 ps (acu_fast) by speed grade
rst_core_n            in        1     async     core reset, active low, asserted and released asynchronously
req_valid             in        1     clk_core  a request beat is offered
req_ready             out       1     clk_core  the ACU takes the beat offered in this cycle
req_opcode            in        3     clk_core  selects an OPMAP field, which gives the operation
req_tag               in        6     clk_core  warp tag, returned with the beat
req_lane_valid        in        8     clk_core  lane l is active
req_lane_addr         in        88    clk_core  word address of each lane
req_lane_data         in        256   clk_core  operand of each lane
ret_valid             out       1     clk_core  a return beat is present in this cycle (no ready)
ret_tag               out       6     clk_core  req_tag of the beat
ret_lane_valid        out       8     clk_core  req_lane_valid of the beat
ret_lane_data         out       256   clk_core  value fetched by each active lane, zero for an inactive lane
ret_credit            in        1     clk_core  one return credit for each cycle in which it is high
hclk                  in        1               fabric clock, 2 ns
hresetn               in        1     hclk      fabric reset, active low, asserted asynchronously and released on an
                                                hclk edge
hsel                  in        1     hclk      AHB-Lite slave select
haddr                 in        12    hclk      byte address
htrans                in        2     hclk      transfer type
hwrite                in        1     hclk      write
hsize                 in        3     hclk      transfer size
hwdata                in        32    hclk      write data
hready                in        1     hclk      the previous transfer on the bus has completed
hrdata                out       32    hclk      read data
hreadyout             out       1     hclk      the ACU's transfer completes in this cycle
hresp                 out       1     hclk      1 for ERROR
scan_en               in        1     both      scan shift enable and the clock gates' test enable, 0 in
                                                functional operation
scan_in               in        17    both      chains 0 to 15 on clk_core, chain 16 on hclk
scan_out              out       17    both      chains 0 to 15 on clk_core, chain 16 on hclk
===================== ========= ===== ========= =================================================================

Operations
==========

=========== ========= ===========================================================
OPMAP value Operation Word becomes op(old, operand), where op(earlier, later) is
=========== ========= ===========================================================
0           add       earlier + later, wrapping modulo 2\ :sup:`32`
1           smin      smaller as signed 32-bit integers
2           smax      larger as signed 32-bit integers
3           umin      smaller as unsigned 32-bit integers
4           umax      larger as unsigned 32-bit integers
5           and       bitwise AND
6           or        bitwise OR
7           xor       bitwise XOR
8           xchg      later
=========== ========= ===========================================================

Every active lane returns the value that its word held just before the lane's own update, in the serial order in
which beats follow their acceptance and the lanes of one beat follow lane number. Lane addresses are reduced modulo
the capacity, so with NUM_BANKS below 8 two addresses that differ by a multiple of the capacity name the same word.

Request link
============

A beat is transferred at a clk_core edge at which req_valid and req_ready are both high. The ACU samples the beat only
at that edge, so it places no rule on req_valid or the beat in other cycles. req_ready comes from a register, masked
by the core's synchronized reset, and depends on no input of the same cycle. It is high exactly when CTRL.ENABLE is
set in the core, the credit count is above zero, no beat ahead holds the front stages, no command drains the pipeline
and the core is not in reset, except that one more beat can be taken in the first cycle of a drain and
req_ready rises one cycle after a drain ends.

The operation is read from OPMAP at the transfer edge, so a later OPMAP write never changes a beat already accepted.
A beat with no active lane is accepted like any other and returns a beat whose lane data are all zero.

Return link
===========

Each accepted beat returns exactly one beat, in the order of acceptance. ret_valid is high for one cycle per beat, and
return beats may follow in consecutive cycles. ret_tag and ret_lane_valid repeat the request, and ret_lane_data holds
each active lane's fetched value and zero for each inactive lane. The receiver must take every beat, because the link
has no ready. ret_valid and ret_lane_valid are reset, but ret_tag and ret_lane_data are not, so they are unknown after
power-up until the first return beat and carry meaning only while ret_valid is high. ret_lane_valid keeps the last
beat's value between beats, so it too carries meaning only while ret_valid is high. A slot is reserved for each beat
at its acceptance, so the ACU never offers more beats than the receiver has given credits.

A beat accepted at edge 1 is returned at edge 15 (ret_valid high after edge 14) when neither it nor any beat ahead of
it in the pipeline needs more than one issue cycle. A beat needs k issue cycles, where k is the largest number of
distinct rows that its active lanes address in one bank (k = 1 for a beat with no active lane). The latency of a beat
is 14 + (k - 1) + h cycles, where h is the sum of k - 1 over every beat ahead of it that was still in stages I to
C3 in the cycle before its acceptance, as given in *ACU Specification*, section Latency.

Credits
-------

The ACU counts credits in a 6-bit counter that is zero after a core reset. Each clk_core edge at which ret_credit is
high adds one credit, four cycles later, and each accepted beat spends one. A credit that reaches the counter at the edge of an
accepted beat cancels it. A credit that would take the count past 63 is dropped and sets STATUS.CREDIT_OVERFLOW, which stays set
until software clears it. The receiver must give at least 24 credits for one beat a cycle (see *ACU Specification*,
section Credit loop) and at most 63.

The receiver is reset by rst_core_n with the ACU, and after the reset it returns one credit for each slot of its
buffer. A credit sampled at any clk_core edge after rst_core_n rises is counted, the first cycle after release
included. ret_credit must be low while rst_core_n is low.

Meeting cases
=============

=========================================== ============================================================================
Case                                        Outcome
=========================================== ============================================================================
lanes of one beat on one word               Combined into one update. Results follow lane order, the lowest lane
                                            fetching the word's value before the beat.
lanes of one beat on one row, both words    One row operation with both words enabled. Each word follows its own lanes
                                            in lane order.
an inactive lane on an active lane's word   Ignored whatever its operand, returns zero.
lanes on aliases of one word (NUM_BANKS     One word. Results follow lane order, as for equal addresses.
below 8)
beats on one row 1, 2 or 3 cycles apart,    Results follow the order of acceptance, exactly as for beats farther apart.
or any distance
several rows of one beat in one bank        The beat takes k cycles. Results are unchanged. req_ready is low for k - 1
                                            cycles, and later beats are delayed as in Return link.
window access or CTRL or OPMAP write        The command takes effect at one point in the sequence of beats, never
during traffic                              inside a beat. Beats accepted before the transfer's address phase come
                                            before it and beats accepted after its response come after it. A beat
                                            accepted while the transfer waits may fall on either side.
OPMAP write during traffic                  Beats on the earlier side of the command use the old map, later ones the
                                            new map.
CTRL.ENABLE cleared during traffic          Beats on the earlier side complete and return. req_ready stays low after
                                            the command.
CTRL.COUNT_ENABLE changed by a CTRL write   Every event of a beat on the earlier side is counted under the old
during traffic                              setting, and every event of a later beat under the new one.
counter read during traffic                 The value at one clk_core edge between the address phase and the response.
                                            A counter shows an event two clk_core edges after it, and a row update
                                            three edges after its issue.
                                            Which events of the traffic fall before that edge is free.
COUNTER_CLEAR during traffic                Every counter becomes zero at one clk_core edge between the address phase
                                            and the response. Events in the two cycles before that edge may or may
                                            not be counted.
STATUS clear of CREDIT_OVERFLOW and a new   The overflow wins, so the flag stays set.
overflow at the same clk_core edge
credit reaching the counter at the edge of  Both count, so the counter is unchanged.
an accepted beat
credit with the count at 63                 Dropped. CREDIT_OVERFLOW is set unless a beat is accepted at that edge.
=========================================== ============================================================================

AHB-Lite
========

The ACU is an AHB-Lite slave with a 4 KiB address region, of which offsets 0x00 to 0x14 and 0x20 to 0x30 are mapped. A
transfer's address phase is taken at an hclk edge with hsel, hready and htrans[1] high, so NONSEQ and SEQ transfers
are served alike and each is a single transfer. IDLE and BUSY transfers, and cycles with hsel low, get a zero-wait
OKAY.

Only 32-bit transfers are served (hsize = 2 with haddr[1:0] = 0). Other sizes, unaligned addresses, unmapped offsets,
writes to a read-only register, and OPMAP writes with any field above 8 get an ERROR and have no effect. An ERROR has
two cycles, the first with hreadyout low and hresp high and the second with both high. hrdata has no meaning in a
write or an ERROR response.

A transfer that touches only a fabric register completes with no wait state. hrdata is selected by the offset
registered in the address phase, so a read right after a WINDOW_ADDR write returns the new value. Every other transfer
spends one decide cycle first, with hreadyout low and hresp low, because hwdata arrives only in the data phase. After
it, a STATUS write with bit 2 clear or a COUNTER_CLEAR write with bit 0 clear completes with OKAY, an OPMAP write with
a field above 8 gets its two ERROR cycles, and the rest send a core command and wait for it with hreadyout and hresp
low. A transfer refused by its address or size gets its ERROR at once, with no decide cycle.

========================== ================================== =========== ==================================
Transfer                   Core command                       Drains      Data phase
========================== ================================== =========== ==================================
read CTRL, STATUS, OPMAP,  none                               no          1 cycle, OKAY
COUNTER_CLEAR or
WINDOW_ADDR, write
WINDOW_ADDR
write STATUS, bit 2 clear  none                               no          2 cycles, OKAY
write COUNTER_CLEAR,       none                               no          2 cycles, OKAY
bit 0 clear
write OPMAP, a field       none                               no          3 cycles, ERROR in the last two
above 8
write STATUS, bit 2 set    STATUS_CLEAR                       no          11 to 15 cycles, OKAY
write COUNTER_CLEAR,       COUNTER_CLEAR                      no          11 to 15 cycles, OKAY
bit 0 set
read a counter             COUNTER_READ                       no          11 to 15 cycles, OKAY
write CTRL or OPMAP        MODE with the new CTRL and OPMAP   yes         12 to 16 cycles, OKAY
read or write WINDOW_DATA  WINDOW_READ or WINDOW_WRITE        yes         13 to 17 cycles, OKAY
bad size, alignment,       none                               no          2 cycles, ERROR
offset, or write to a
read-only register
========================== ================================== =========== ==================================

The lengths of transfers that send a command count the hclk cycles from the address phase to the edge at which the
transfer completes, with no traffic, no reload ahead and no reset. They were measured by the testbench with clk_core
at 943 ps and hclk at 2 ns. The spread comes from the phase of the two clocks and from synchronizer flops that resolve
one edge late. With clk_core at 833 ps the testbench does not check these lengths. The core's part of a command takes
the same numbers of clk_core cycles at either period, each shorter at 833 ps, so the upper lengths of the table also
bound the transfers at 833 ps. This bound is derived from the table, not measured, and the lower lengths may not hold
at 833 ps.

A command that drains waits in addition until every beat in the pipeline has returned, at most about 70 clk_core
cycles (about 35 hclk cycles at 943 ps, fewer at 833 ps) with eight beats of k = 8 ahead of it. A reload (see
Resets) has priority over the transfer's command and may be ahead of it, with its own drain. No transfer's data phase
lasts more than 80 hclk cycles in either grade.

While the fabric sees CORE_IN_RESET, a transfer that needs the core gets an ERROR after its decide cycle and one
more wait cycle, so its data phase takes four hclk cycles. A command
cut by a core reset gets an ERROR once the fabric has seen cmd_ack low. A command whose acknowledge the fabric has
already seen completes with OKAY, even when the core reset follows.

Registers
=========

====== ==================== ======== ===================================================================== ===========
Offset Name                 Access   Fields                                                                Reset
====== ==================== ======== ===================================================================== ===========
0x00   CTRL                 RW       [0] ENABLE opens admission, [1] COUNT_ENABLE lets the counters count,  0x00000000
                                     other bits read 0
0x04   STATUS               RO, W1C  [0] IDLE, [1] CORE_IN_RESET, [2] CREDIT_OVERFLOW (write 1 to clear),   see below
                            bit 2    other bits read 0
0x08   OPMAP                RW       field n at [4n+3:4n] gives the operation for req_opcode n             0x76543210
0x0C   COUNTER_CLEAR        WO       [0] write 1 to clear every event counter, reads 0                     0x00000000
0x10   WINDOW_ADDR          RW       [10:0] word address for WINDOW_DATA, other bits read 0                0x00000000
0x14   WINDOW_DATA          RW       the word at WINDOW_ADDR, read or replaced                             none
0x20   BEATS                RO       32-bit event counter                                                  0x00000000
0x24   LANES                RO       32-bit event counter                                                  0x00000000
0x28   ROW_UPDATES          RO       32-bit event counter                                                  0x00000000
0x2C   CONFLICT_CYCLES      RO       32-bit event counter                                                  0x00000000
0x30   CREDIT_STALL_CYCLES  RO       32-bit event counter                                                  0x00000000
====== ==================== ======== ===================================================================== ===========

CTRL, OPMAP and WINDOW_ADDR are held in the fabric domain and read back from there. A read of CTRL or OPMAP returns
the last value written, including one whose write got an ERROR because the core was in reset. Every write of CTRL or
OPMAP sends a MODE command, even with an unchanged value. WINDOW_ADDR is read back as written. It is reduced modulo
the capacity only when the core uses it.

STATUS shows core flags, each a core register, through synchronizers, so each lags the core by one clk_core cycle and
up to three hclk cycles. IDLE is 1 when no beat or row operation is in the pipeline, and 0 during a core reset.
CORE_IN_RESET is 1 while the core's reset is active. CREDIT_OVERFLOW is the sticky credit overflow flag. It is cleared
by a core reset but not by hresetn, and an overflow at the clk_core edge of a clear keeps it set. After both resets
end, STATUS reads 0x00000001. A STATUS write with bit 2 set clears CREDIT_OVERFLOW before its OKAY response, so a
STATUS read after the OKAY shows it clear unless a credit has overflowed since, and a write with bit 2 clear has no
effect. A COUNTER_CLEAR write with bit 0 clear has no effect.

A WINDOW_DATA read returns the addressed word, and a write replaces it and leaves the other word of its row unchanged.
Window accesses work whether ENABLE is set or not, and are not counted as row updates.

The event counters live in the core. They wrap at 2\ :sup:`32`, count only while COUNT_ENABLE is set, clear with
COUNTER_CLEAR and with a core reset, and keep their values through hresetn. Each event is counted under the
COUNT_ENABLE of its own cycle and shows in its counter two clk_core edges later. The cycle of a row update is the one
after its issue, in which the operation stands in the bank's issue register, so ROW_UPDATES shows it three edges
after the issue. Without bank contention a beat issues in the cycle after the seventh edge after its acceptance.

============================ =============================================================================================
Counter                      Increment
============================ =============================================================================================
BEATS                        1 for each accepted beat, including a beat with no active lane
LANES                        the number of active lanes of each accepted beat
ROW_UPDATES                  the number of row operations issued by beats, one for each row that a beat's active lanes
                             address. Window operations are not counted.
CONFLICT_CYCLES              1 for each cycle in which the front stages are held, k - 1 for each beat
CREDIT_STALL_CYCLES          1 for each cycle in which req_valid is high, ENABLE is set, no command drains, no beat holds
                             the front stages and the credit count is zero
============================ =============================================================================================

Resets
======

Each reset must be held low for at least 32 hclk cycles (64 ns) while both clocks run, which covers the longer of
the two round trips across the clock boundary four times (see *ACU Specification*, section Minimum length). No port
accepts a transfer
while the logic behind it is in reset. rst_core_n takes effect in the core from the third clk_core edge after it
falls (the fourth if its synchronizer resolves late) and is released at the fourth clk_core edge after it rises.
hresetn acts on the fabric registers from the first hclk edge at which it is low (the second if its asynchronous fall
misses the first). In the core no beat is accepted after the fourth clk_core edge after hresetn falls (the fifth if
its synchronizer resolves late), and every beat accepted runs the OPMAP of its transfer edge.

========================== ========================================================================================
Event                      Outcome
========================== ========================================================================================
rst_core_n alone           Beats whose return was not yet driven when the reset took effect are dropped without a
                           return beat. Each of their row operations is written whole or not at all, and every
                           other word keeps its value. req_ready is low from the first cycle in which the reset
                           acts, and ret_valid from the second. A beat returned in the first cycle is complete.
                           Credits, counters, CREDIT_OVERFLOW and the core's mode copy (ENABLE 0, COUNT_ENABLE 0,
                           OPMAP identity) clear. The fabric registers keep their values. STATUS.CORE_IN_RESET is set
                           and STATUS.IDLE reads 0.
hresetn alone              CTRL, OPMAP and WINDOW_ADDR take their reset values and the transfer in progress is
                           abandoned. hreadyout is high and no transfer is accepted while hresetn is low. The core
                           closes admission at once and clears its COUNT_ENABLE, so events of beats in flight after
                           that edge are not counted, and beats already accepted complete and return normally.
                           Without bank contention the beats accepted at the nine edges up to and including that
                           one count in BEATS and LANES but add nothing to ROW_UPDATES. Counters, CREDIT_OVERFLOW
                           and SRAM contents keep their values.
both together              The union of the two. Their order of assertion and release is free.
========================== ========================================================================================

A command cut by either reset takes full effect or none, and which one is free. A window write never writes a
partial word. An ERROR response does not mean that the command had no effect, and a write of CTRL or OPMAP that got
an ERROR during a core reset takes effect through the reload that follows. A transfer cut by hresetn gets no
response.

After hresetn is released, and whenever the fabric sees CORE_IN_RESET fall, the fabric sends a reload, which is a
MODE command with its current CTRL and OPMAP. The reload goes ahead of any transfer's command, and a reload cut by a
core reset is sent again. The core keeps admission closed until it has applied the reload.

========================================== ============================================================================
First access after a reset                 Outcome
========================================== ============================================================================
AHB-Lite transfer whose address phase is   Served normally. A transfer that needs the core waits behind the reload.
at the first hclk edge after hresetn rises
beat after hresetn                         Admission stays closed, because the reload carries CTRL.ENABLE = 0, until
                                           software sets ENABLE again.
AHB-Lite transfer that needs the core      ERROR while STATUS.CORE_IN_RESET is still set, then served after the reload.
after rst_core_n rises                     Transfers that only touch fabric registers are served at any time.
beat after rst_core_n                      Accepted once the reload has restored ENABLE = 1 and a credit has arrived.
credit after rst_core_n                    Counted from the first cycle after release.
========================================== ============================================================================

Scan
====

scan_en high selects shift on every chain and enables every clock gate. The sixteen chains on clk_core and the one on
hclk are shifted at 100 MHz on both clocks. Every scan flop has only an inverting output, so a bit shifted through a
chain arrives inverted once for each flop that it passes. scan_en must be low in functional operation.
