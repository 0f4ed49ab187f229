=================
ACU Design Review
=================

The design was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the design. Each fault below was shown with a concrete failing case, and the design in *ACU
Specification* includes its fix. R1 to R9 came from the first review, and R10 to R12 from a second review of the
corrected command channel and resets. R13 is the counterexample that the command handshake model found (see *ACU
Specification*, section Protocol models). R14 to R19 were found in closure, in the power grid, the hand-off views,
the specification's pin table and the testbench. R20 to R24 came from a review of the SRAM clock change for the 1.2
GHz grade, by a reviewer given the requirements and the specification. R25 to R30 came from a review of release
1.2's changes (the spare cells and the metal-only ECO stage, the SRAM clock trunk and the hold margin), by a
reviewer given the requirements, the specification and the change. R31 to R37 came from a review of a delay of B2's
clock, by a reviewer given the requirements, the specification, the change and run s15. That change was taken back
before release 1.2 (R38), so their fixes stand for a later release. R39 to R46 came from a review of release 1.3's
changes (the clock tree plan, the delay cells in the hold repair, the SRAM delay derate from the tree on, the spare
flops on the tree with the register-adding ECO, the read-back's reference register and the power table), by a
reviewer given the requirements, the specification, the change and the test layout t1. R47 to R53 came from a review
of the leakage recovery on the routed database, by a reviewer given the requirements, the specification, the change,
run vt1 and the first closing run with it (r26). R54 was found by the closing run r29. R55 and R56 are faults of
release 1.3's RTL, each seen at the ports with legal input. A run named test=NAME is a run of the self-checking
testbench selected by that plusarg, with reset=core, fabric or both choosing the resets of test=resets. test=review
holds the directed cases of R1 to R8. Every run is also repeated from random register and memory contents.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An and beat has lanes 0 to 3 active on word 0 and lanes 4 to 7 inactive with address 0 and operand 0. The
       inactive lanes sorted right behind and joined the segment, since it started only where the address changed,
       so word 0 was written with 0.
     - serious
     - A segment starts where the whole key {inactive, address} changes. A word's operand is the inclusive scan at
       its segment's last active lane, and inactive lanes form no row group.
     - test=review (inactive lanes on the active lanes' word, zero and nonzero operands, every operation),
       test=random
   * - R2
     - An add beat hits words 0, 16 and 32, three rows of bank 0, so k = 3. The old value of the first row had left
       B2 and B3 before the collector, aligned with the last issue, read it.
     - serious
     - Each row operation carries the mask of sorted lanes that it serves. R1 loads each lane with its own enable
       when its operation leaves B2, and R2 waits for the delay-line entry aligned with the last issue.
     - test=review (k = 2 to 8, k = 8 followed back to back by k = 1 beats), test=hot_rows
   * - R3
     - A beat with k = 8 and a beat with k = 1 one cycle later. The second waited seven hold cycles and returned
       after 21 cycles, so a latency figure over every k = 1 beat broke the bound of 18 on ordinary traffic.
     - serious
     - A beat is uncontended when no hold occurs from its acceptance to its return. The delay of k - 1 cycles from
       each beat ahead is specified, and the bound stays 18.
     - every run (uncontended_latency_cycles), test=review (held beats' delay against the specified latency)
   * - R4
     - With NUM_BANKS = 4, lane 0 adds 1 at address 1027 and lane 1 adds 2 at address 3, the same word. Sorted on
       the full address, lane 1 went first, or an update was lost when the row match compared a[10:1].
     - serious
     - Every lane address, and WINDOW_ADDR, is reduced modulo the capacity before the sort key, row and bank are
       formed.
     - test=review, test=random, test=hot_rows and test=ahb at NUM_BANKS = 4 to 7 (aliased lanes in reversed lane
       order, window accesses through aliases)
   * - R5
     - The receiver shares rst_core_n and returns three credits in the three cycles after release, while the counter
       is still held by its synchronizer. All were lost and req_ready never rose. After rst_core_n alone, the slots
       of dropped beats never came back.
     - serious
     - The receiver is reset with rst_core_n and returns a credit for each slot. ret_credit passes four flops without
       reset, one more than the synchronizer. The receiver gives at least 24 credits.
     - test=credits (a credit only in the first cycle after a core reset, a core reset in mid-traffic, one beat a
       cycle at 24 credits), test=review, test=resets with reset=core and reset=both
   * - R6
     - The master writes CTRL at the first hclk edge after hresetn rises. The fabric logic, still held by a
       synchronizer, answered OKAY, so the write was accepted and lost.
     - serious
     - hresetn is released on an hclk edge, so the fabric logic uses it directly as a synchronous reset. The core
       takes a synchronized copy.
     - test=review (CTRL), test=resets with reset=fabric and reset=both (a transfer at the first edge after
       release, for every register class)
   * - R7
     - A WINDOW_DATA write has written its row when hresetn or rst_core_n cuts the handshake. Neither the promised
       lack of effect nor the promised ERROR could hold.
     - serious
     - A command cut by either reset takes full effect or none, never a partial row, and ERROR does not mean no
       effect. After hresetn the mode registers are reloaded.
     - test=resets with reset=core, fabric and both (a window write cut at every core cycle of its handshake, at
       the minimum reset length, either outcome accepted with the word and response checked), test=review, command
       handshake model
   * - R8
     - Operations on rows 0 and 8 are issued to one bank on consecutive cycles. With no register between B0 and B2,
       the first operation's ALU cycle saw the second's row and operands and wrote old(row 0) + 7 to row 8.
     - serious
     - A B1 register holds the operation, row, operands, enables and lane masks beside the SRAM's address register,
       about 624 flops, 16 in each bit band.
     - test=review (back-to-back issues to one bank on different rows and on one row 1, 2 and 3 cycles apart),
       test=hot_rows, bank pipeline model
   * - R9
     - The stage budget of about 800 ps left out the scan flop, whose clock-to-QN and setup at SS take about 100 ps
       in LVT and 135 ps in RVT.
     - minor
     - The budget is 730 to 770 ps of logic and wire a stage.
     - placement timing run at the slow corner with scan flops in
   * - R10
     - hresetn cleared a command's address and data while the core still saw the request, so the core could serve
       the command with a cleared payload.
     - serious
     - The payload registers have no reset and load only when a command starts. The response data registers have no
       reset and load only just before the acknowledge.
     - test=resets with reset=fabric and reset=both (hresetn in every core cycle of a window write), command
       handshake model
   * - R11
     - An hresetn of 64 ns is shorter than the longest drain, about 66 ns with eight front stages each holding a beat
       with k = 8. A command still draining after the reset could acknowledge the first new command.
     - serious
     - The core's copy of hresetn drops an unissued command at once and clears the acknowledge. The core, disarmed
       since it took the command, serves nothing until it has seen the request low. The minimum reset stays 32 hclk
       cycles.
     - test=resets with reset=fabric and reset=both (every front stage holding a k = 8 beat and a window write
       pending when hresetn falls, then a WINDOW_DATA write as the first transfer after release)
   * - R12
     - After a core reset nothing held CTRL and OPMAP stable while the core copied them across the clock boundary,
       so an OPMAP write at the same time could reach the core half old and half new.
     - serious
     - The copy is a MODE command on the handshake, sent by the fabric after hresetn and whenever it sees the core
       leave reset. The core keeps admission closed until it has applied it.
     - test=resets with reset=core and reset=both (an OPMAP write racing the core's release), command handshake
       model
   * - R13
     - After hresetn the fabric's reload raised cmd_req, and the core's synchronized copy of it rose before the core's
       copy of hresetn ended. The core, which armed only outside that reset, never saw cmd_req low, so it never
       served the reload and every transfer that needed the core waited for ever.
     - serious
     - The core arms in any cycle in which its synchronized cmd_req is low, during the copy of hresetn as well.
     - command handshake model, test=resets with reset=fabric and reset=both (a reload after every hresetn)
   * - R14
     - The grid generator drops every stacked via from a rail to M9 whose path through M8 passes within about 0.5 um
       of an M8 strap, of either net. With M8 straps across the rows, the rails under and beside each strap lost
       their feed and channel repair stopped (PDN-0179), so the grid had M8 only over the SRAMs.
     - serious
     - The generator builds rails, M9 straps and stacks, and a script of the flow then adds a 0.20 um M8 strap over
       every rail, joined to each M9 strap of its net, with stacks from the rail to M8 in the columns under the
       other net's M9 straps. See *ACU Specification*, section Power grid.
     - grid attempts g1 to g3 (runs/), sign-off grid, ir, routing and drc checks of the closing run
   * - R15
     - With M8 straps over one rail in twenty (g1), the new stack columns crossed the bank stages, route repair
       moved over a thousand cells, and six pins of one buffer's net in the bank stages reached 0.362 ns of slew at
       SS against 0.32 ns. The ECO stage repairs setup and hold, not slew.
     - serious
     - The stacks stand in columns that the other net's stacks already block (g3), so no new column crosses the
       stages. The ECO stage still does not repair slew.
     - sign-off electrical check of g3 and of the closing run
   * - R16
     - The Liberty views for the chip were written from the flow's constraints, which leave scan_en free, so they
       were not the functional mode that sign-off times.
     - serious
     - Each view is written from the final database with one mode's constraints, without the outside driver, one
       corner a session.
     - make handoff (read-back of every view), make handoff-cases
   * - R17
     - The specification's pin table gave an order and pitch that the layout's pin placement did not use.
     - minor
     - The table gives the order and pitch that the layout places, and the floorplan check holds the layout to it.
     - make check-floorplan on the final layout, make handoff read-back of pin order and sides
   * - R18
     - The testbench never drove an event counter past bit 20 and never held hready low from another slave while
       the ACU's address phase stood on the bus, so a stuck high bit of LANES and an early address phase would pass.
     - serious
     - test=counters drives every counter to its top reachable bit, and test=ahb adds other slaves with wait states.
     - test=counters, test=ahb, mutant run
   * - R19
     - No run exercised a synchronizer that resolves one edge late, which the specification's crossing latencies
       allow, in the command channel, the acknowledge, the status flags or the reset paths.
     - serious
     - A simulation model of the synchronizer wrappers, chosen by the testbench, delays an input change by one edge
       at random. The STATUS.IDLE check allows the third hclk edge that this adds.
     - test=credits, test=ahb and test=resets with reset=both, each with sync_late
   * - R20
     - The SRAM has only a typical timing view, and the constraints take its delays 10% late at SS. The kit's own
       cells slow by 1.4 to 1.5 times from TT to SS. With the SRAM 1.5 times late the read into B2 misses by 22 to
       39 ps at 833 ps, and passes by 71 to 88 ps at 943 ps.
     - serious
     - None in release 1.1. In release 1.2 the SRAMs hang on a trunk of their own, about 100 ps ahead of B2, which
       brought the miss to 16 to 34 ps but did not close it (R26).
     - timing what-if on run f1's sign-off database (runs/f1-fast-attempt.rst)
   * - R21
     - The clock script and the documents said that the SRAMs run about 100 ps ahead of the registers. The tap
       depends on the tree's depth, and on f1's tree the SRAMs' clock arrives at about 200 ps, with B2's registers.
     - minor
     - The script's comment and the documents give the measured arrival, not an intended advance.
     - clock arrivals at the SRAM and B2 on f1's sign-off database, make clock-report on each closing run
   * - R22
     - The paths into the SRAM were said to give up the advance from about 165 ps of slack, and the SRAM's 50 ps
       setup is not derated, since the constraints derate cell delays only.
     - minor
     - Measured instead: 77 to 246 ps of setup slack at 833 ps, and 52 to 222 ps with the SRAM's delays and checks
       1.5 times late.
     - run f1, same what-if
   * - R23
     - All eight SRAM clock buffers stand 6 um west of the western SRAMs, so the eastern SRAMs' buffers are about
       18 um from their SRAM and their wire crosses the western SRAM.
     - minor
     - The specification says where they stand. The eastern and western SRAMs' clocks arrive within 0.2 ps of each
       other (banks 0 and 5 at SS).
     - run f1 clock arrivals
   * - R24
     - The case for the SRAM clock cited the SRAM inputs' hold, which an earlier SRAM clock can only help. The hold
       that it spends is from the SRAM's read data to B2 at FF.
     - minor
     - Measured: hold from the SRAM at FF has 167 to 200 ps of slack, and into the SRAM 26 to 45 ps (f1).
     - run f1, hold at FF
   * - R25
     - An ECO that adds a register puts it on a spare flop whose clock pin is joined to the nearest leaf of
       clk_core's free tree. Those 19 leaves are all driven from y = 50 to 98 um, so a flop in a south band gets
       40 um or more of clock wire on a leaf that also clocks port registers. Sign-off's frozen check then fails on
       clock_tree, the stage's own proof of such a netlist against the patched RTL had not ended after 34 minutes,
       and the flop is on no scan chain and has no reset, so in shift it captures from toggling scan flops and
       gives the chip's ATPG an unknown value.
     - major
     - None in the base layers of release 1.2, whose trial ECO uses gates only. Release 1.3 puts the spare flops
       on the tree and pairs a used spare in the stage's proof (R46). They stay off the chains, so a register
       that an ECO adds has no scan.
     - a scratch patch that adds a register, run through the stage and sign-off's logic checks (not kept)
   * - R26
     - With the SRAM's delays and checks 1.5 times late, the read into B2 still misses at 833 ps in every bank, by
       16 to 34 ps, although the trunk clocks the SRAMs about 100 ps before B2's registers: where the read no
       longer bound, the repair left it slower. At FF the SRAM's write clock is only about 10 ps ahead of B2, so
       hold into the SRAM is 16.7 to 24.9 ps and rests on the typical-only 50 ps hold time.
     - major
     - Partly. The trunk, the layout taking the SRAM's setup checks 1.5 times late, and the routed repair taking
       its delays so too, brought the worst bank from -38.9 to -34.0 ps, in four attempts recorded with their
       cause. A fifth (run s15) clocked B2's registers about 27 ps later and passed the what-if in every bank
       by 27.5 to 44.7 ps, but failed the hand-off read-back (R38), so release 1.2 does not take it. In release
       1.3 every repair from the tree on takes the SRAM's delays 1.5 times late, and the what-if passes in
       every bank by 14.0 to 26.2 ps (run r21). On the layout of the mended RTL (run r33) it takes -0.7 to +31.0 ps and
       misses in bank 3, where the routed repair ended 3.47 ps short in its own timing. Hold into the SRAM passes at
       sign-off (see R42).
     - make sram-whatif on runs s4, s7, s8, s10, s15, r21 and r33 (runs/s1-s10-spares-sram-clock-hold.rst,
       runs/s12-s15-b2-clock-delay.rst, runs/r21-record.rst, runs/r33-closing.rst)
   * - R27
     - The hold repair aimed at 15 ps costs about 800 more hold buffers (4,988 to 5,785), most in the bank and
       return columns, and global routing overflows 254 gcell edges against 129. The allowance of 4 to 6 ps for
       the chip's flat timing rests on no flat run of this block.
     - minor
     - Hold at FF is 11.7 ps in both grades, setup 49.4 ps at 833 ps, and the detailed route is clean. The overflow
       and the allowance are recorded as they stand. Drop, power and DRC are measured by the closing runs.
     - runs s4 and s10, timing checks of the sign-off command
   * - R28
     - The trial ECO was judged only by sign-off's logic checks, and no ECO path was timed. A patch that changes a
       clock gate's enable, or the form in which synthesis names a register, fails only at the stage's last proof,
       after the route.
     - minor
     - The trial's own sign-off run includes every timing, electrical, routing, DRC, LVS and grid check at 833 ps,
       and its timing at 943 ps. The late failure is listed.
     - trial ECO sign-off (runs/e1-trial-eco.rst)
   * - R29
     - The specification's stage budget and the integration notes still said that the SRAMs are clocked with B2,
       and the routed repair wrote its SRAM derate into the final constraints, so the flow's own reports of the
       ECO variant were in the what-if's terms.
     - minor
     - Both documents give the trunk and run s10's arrivals. The routed repair no longer writes the constraints.
     - reading; the flow's final constraints
   * - R30
     - The placed check lets the spare flops, and only they, be unclocked, but no bad input showed that an
       ordinary register without its clock still fails it.
     - minor
     - ``make place-check-cases`` disconnects one register's clock in a copy of the placed database, and the check
       fails on it; CI runs it.
     - make place-check-cases
   * - R31
     - The constraints apply the layout's SRAM delay derate whenever the variable is set and the tree is built, and
       sign-off, the hand-off views and the project's timing scripts all mark the tree built. Only the Makefile
       keeps the variable out of them. Run s15's sign-off timing and hand-off constraints were made from a shell
       that held it, so they took the SRAM 1.5 times late.
     - moderate
     - None. Release 1.2 does not carry the derate. s15's record says which of its figures are what-if figures.
       The derate belongs in the layout's own hooks, and a hand-off check of the SRAM derate is not written.
     - run s15's effective constraints and hand-off constraints (read)
   * - R32
     - Three scan ports sit on B2 registers (scan_in[13], scan_out[12] and scan_out[13]), which count as port
       registers, so the port skew at 833 ps now follows B2's delay: 33.7 ps against a bar of 41.65 ps, where r15
       had 13.1 ps. The 42 ps delay of s13 failed the bar with 44.15 ps. Which registers end the chains depends on
       placement.
     - moderate
     - None. The skew passed at sign-off with the smaller delay. Keeping B2's registers off chain ends, with a
       floorplan check for it, is not done. Release 1.2 does not delay B2.
     - sign-off port skew of s13 and s15, make clock-report
   * - R33
     - The SRAM's view gives one read delay for its fastest and slowest read. With B2 now about 55 ps behind the
       SRAM's clock at FF (30 ps before), hold from the SRAM into B2 needs the real SRAM's fastest clock to read
       data above about 80 ps at FF (56 ps before). The what-if takes the SRAM late only.
     - moderate
     - None. Hold from the SRAM at FF had 116 to 134 ps with the view's 0.9 early derate. The figure of about
       80 ps is an estimate from early derates swept by hand. Release 1.2 keeps a lead of about 30 ps at FF.
     - hold from the SRAM in make sram-whatif
   * - R34
     - From the tree on, the flow's own constraints carry the SRAM derate (as they carried the check derate
       before), so the flow's final timing report and the constraints that the metal-only ECO copies are in
       what-if terms. R29's fix had removed only the routed repair's own write.
     - minor
     - None. Sign-off and the hand-off views read the project's constraints, not the flow's. In release 1.2 the
       flow's constraints carry the SRAM's check derate from the tree on and its delay derate after the routed
       repair, so R29's fix covers the routed repair's constraints only. From release 1.3 the repairs take the
       delay derate from the tree on, set by the flow's hooks, so the flow's constraints carry it from there.
     - reading
   * - R35
     - The paths out of B2 were said to have more than 100 ps to give. Some had less: on r15's layout B2 into the
       return collector's first stage had about 93 ps, and after the delay B2 into the window response and into
       scan_out[12] have about 91 ps.
     - minor
     - None. Every such path passed at sign-off on s15. Release 1.2 does not delay B2.
     - s15's sign-off timing
   * - R36
     - An ECO's spare flop is joined to the nearest leaf of the free tree, so it cannot share the delayed clock of
       a bank's B2 registers, and a register added beside B2 would be clocked about 27 ps ahead of them.
     - minor
     - None. Release 1.2 does not delay B2. Such an ECO must be timed by its own sign-off run, and R25 asks for
       a base-layer release before spare flops are used.
     - reading
   * - R37
     - The change landed without a document change or a review row.
     - minor
     - This table and runs s12 to s15 describe it. It was taken back (R38).
     - reading
   * - R38
     - The hand-off read-back times the views with each port budget counted from the worse end of the Liberty
       view's insertion range, since the view gives no mean. With B2's registers 27 ps later, the range's late end
       rose to 298 ps, about 57 ps above the registers' mean, and the request inputs' margin at 833 ps read
       -8.5 ps (req_ready 7.7 ps, return outputs 8.6 ps), on the views of the trial ECO of the closing run r20 of
       the change.
     - serious
     - The change was taken back, and release 1.2 is built from the flow without it. The margin against the mean
       (about +48 ps) rests on a reading of the view, not on the read-back. Taking B2's delay into a later
       release needs the read-back to count from the mean that the constraints use, or a delay that keeps the
       range, and a closing run of that commit.
     - make handoff-check on r20's trial ECO views (runs/s12-s15-b2-clock-delay.rst)
   * - R39
     - Clock tree plan. Release 1.2's 857 BUFx12f leaves clocked 10 or 11 registers each and drew 3.7 mW of
       internal power against 2.4 mW of switching on their nets, so the clock network took 9.9 mW of the logic's
       41.2 mW. The stronger tree of BUFx6f leaves then clocked the registers about 12 ps earlier at SS while the
       SRAM trunk stayed, and the routed repair's SRAM-late slack fell from -37.2 to -60.4 ps (run p9).
     - moderate
     - BUFx6f leaves with clusters of up to 32 registers within 30 um, gated trees rooted on BUFx12f, and the
       repairs from the tree on taking the SRAM's delays 1.5 times late (p15: +13.4 ps). The review measured the
       test layout's skew at 30.2 ps at SS and 23.3 ps at FF, port registers within 12.8 ps of the mean against
       the 41.7 ps bar, and a clock slew of at most 46 ps at a register.
     - runs p1 to p16 (runs/p1-p16-power.rst), the closing run's clock report, power table and SRAM what-if
   * - R40
     - The delay cells were freed for the whole session from the tree on, so the setup repair used them too. On
       test layout t1, 1,329 of 5,856 delay cells were repair buffers (825) and port buffers (500). ret_lane_data
       [208]'s output buffer was an HB1xp67, 106.6 ps at SS with a 148 ps slew, where a BUFx2 takes 66.5 ps, and
       the read-back gave the return outputs 53.5 ps at 833 ps. The metal-only ECO found an input's own buffer by a
       BUF name and would have missed such a delay cell.
     - moderate
     - The delay cells are freed only while hold is repaired, after the tree, at global route (the flow's helper
       is wrapped) and on the routed database. The ECO stage also takes a delay cell as an input's buffer.
     - run t1c (no delay cell outside the hold buffers but 55 port buffers that the hold repair sized), the closing
       run's hand-off read-back
   * - R41
     - Hold at FF on test layout t1 was 8.0 ps in sign-off, below the 10 ps aim, from scan_in[1] to the first flop
       of its chain, where the routed repair read 12.6 ps. Sign-off refers the port's budget to a register picked
       at each corner, and the flow's constraints to one register picked before the route.
     - moderate
     - The routed repair gives the 17 chains' first flops 5 ps more hold uncertainty, and keeps to the ends that
       miss its margin (without that option it padded 1,031 ends that met). Run t1c: hold 10.9 ps at FF.
     - run t1c, the closing run's hold at FF in both modes and grades
   * - R42
     - Hold into the SRAM at FF is 13.5 ps on t1 (bank 2, waddr_in[5]), with the SRAM's write clock 2.5 ps ahead of
       the launching register, and rests on the typical view's 50 ps hold time. Taken 1.5 times, it would miss by
       11.5 ps.
     - minor
     - None in release 1.3. The layout derates the SRAM's setup checks, not its hold checks, and the what-if has
       no hold column. Listed with R26.
     - the review's own timing session on t1 (not kept)
   * - R43
     - No check holds the release's power targets, and the flow's figures were estimates from a script that was not
       kept, 0.2 mW inside the logic target.
     - minor
     - The targets are the release's, not the specification's limits. The closing run's power table gives the
       figures of record at both grades, and the README and the run record compare them with the targets.
     - the closing run's power table
   * - R44
     - The integration notes said that the read-back times the port budgets as sign-off does. For outputs it counts
       from the reference register's early arrival, where sign-off takes the late one and credits the shared clock
       path, so a return output read 53.5 ps in the read-back and 84.9 ps in sign-off's timing on t1.
     - minor
     - The integration notes describe the read-back's rule as the safe side of each.
     - reading
   * - R45
     - The specification's stage budget and R34 still said that only the routed repair takes the SRAM's delays 1.5
       times late, and no review row covered the change.
     - minor
     - The specification, R34 and this table describe the change.
     - reading
   * - R46
     - Spare flops on the tree. Tied off in release 1.2, a spare flop had to be joined to a leaf by the ECO, which
       sign-off's frozen clock tree refused, and the stage's own proof of such a netlist did not end (R25). On the
       tree, 21 leaf buffers of t1 clock spare flops alone.
     - minor
     - The spare flops are sinks of clk_core before the tree is built, held dont_touch from the tree on, D on their
       cluster's tie, off the chains, with the design's synchronous reset through their D cone when used. The
       stage's proof pairs a used spare by its register's name. The 54 spare flops and their leaves are counted in
       the power table.
     - the register-adding trial ECO on the closing run's database and its sign-off with the clock tree frozen
   * - R47
     - Leakage recovery. The first version of the stage looked for clock nets on a cell's outputs only, so it
       swapped 34 SLVT scan flops, whose clock net is an input's. At FF a swapped flop's own hold time rose by
       about 2.2 ps (g_bank[4].u_bank.b1_forward_b2) and 224 clock arrivals moved with their leaves' load. Its
       checks read outputs alone, so nothing bounded the flops' own setup and hold. A full adder was accepted on
       one of its two outputs.
     - moderate
     - Flops and every cell with a pin on a clock net stay as they are, a swap is judged on all of a cell's
       outputs, and the final check stops the stage on a changed flop or clock cell (bad input
       tests/cases/vt_recover_flops.sed).
     - runs vt1 and vt2 (runs/vt1-vt3-leakage-recovery.rst), make vt-recover-cases, the closing run
   * - R48
     - The stage compared only its own worst hold, 12.56 ps, with 0.5 ps of tolerance. Sign-off's worst hold end is
       another one, about 2.9 ps lower, and a smaller LVT load on a launching net sped its driver: sign-off's worst
       hold at FF fell from 10.89 to 10.72 ps in both modes, and 1,740 ends lost up to 2.31 ps.
     - moderate
     - Every timing end under 15 ps of hold in the stage's timing keeps the hold that it had; swaps on and beside
       the hold path of an end that lost any go back (vt2: 19 cells at 3 ends). Bad input
       tests/cases/vt_recover_no_hold_take_back.sed.
     - vt2 (sign-off SDC at FF: 11.0 ps, as before the stage), the closing run's hold at FF
   * - R49
     - The 30 ps margin is read in the stage's timing, which reads the new worst path (u_scan.c2_incl[163] to
       c3_incl[163], through a swapped OA331 cell) about 5 ps better than sign-off. acu_fast's worst setup falls
       from 32.1 to about 28 ps, sign-off ends within 40 ps at 833 ps rise from 9 to 145, and paths into the SRAM
       and the ports give up to 74 and 24 ps of their slack. A metal-only ECO cannot take an implant back and
       wires spares onto these paths.
     - minor
     - Partly. From run vt3 the cells on the ports' paths keep their threshold voltage, after the register trial
       on run r27's layout (vt2's step) failed the read-back with req_ready at -12.5 ps at 833 ps. The ports'
       margins are then r21's, and both trials pass their read-backs as on r21's layout. Inside the block acu_fast
       keeps 28.6 ps (r29). A margin in sign-off's terms, or a larger one on the spare clusters' cones, is left for
       a later release.
     - runs e9, vt3, r29 and the trials e10 and e11 (runs/r29-closing.rst)
   * - R50
     - The leakage report summed as zero the 16 inverters on SRAM read data, whose inputs have no state because the
       SRAM's view has no function (0.1% of the total), and did not say that tap and filler cells are not in the
       netlist.
     - minor
     - The report counts and names the cells that read no leakage, and says what it leaves out.
     - make leakage on the closing run's netlist
   * - R51
     - The stage's slew and capacitance check compared the counts of violations, so a new violation that replaced
       a cleared one passed.
     - minor
     - The violations are compared pin by pin. Its bad input (tests/cases/vt_recover_slew_limit.sed, a 5 ps
       transition limit set after the count) stops the stage on the new violations; it came after the closing
       run r29.
     - make vt-recover-cases on vt1's database
   * - R52
     - Only one of the stage's checks had a bad input; the hold, cell-identity and clock checks had never failed.
     - minor
     - Bad inputs for the margin, the twin, flops and clock cells, and hold, each seen to stop the stage in a
       variant of its own (make vt-recover-cases, run by make signoff), and for the slew check since (R51).
     - make vt-recover-cases
   * - R53
     - The specification still gave release 1.3's leakage from 9,125 SLVT cells and said that the slow corner is
       not measured, and the commit's "worst hold unchanged" held only in the stage's own timing.
     - minor
     - The specification's Power section gives leakage at SS and TT before and after the stage from make leakage,
       and the run record gives both timings.
     - reading
   * - R54
     - The ports' filter of vt3 also holds every flop, since each is on the path of scan_en and of a reset, so the
       bad input that lets flops through swapped none and passed. The closing run r29 failed on it (exit status
       2) although no flop was at risk.
     - minor
     - The case lets flops through the ports' filter too (9b77742) and stops the stage on 34 swapped flops again.
     - make vt-recover-cases on r29's build; a closing run of the mended commit is still to do
   * - R55
     - hresetn alone with a beat offered in every cycle under an OPMAP other than the reset map: fabric_rst loaded
       the reset OPMAP and cleared ENABLE at the fourth clk_core edge after hresetn fell, while the admission
       register was loaded at that edge from the ENABLE of the cycle before, so req_ready stayed high one more
       cycle and the beat accepted at the fifth edge ran the reset map's operation (wrong data and a wrong word),
       with its BEATS and LANES uncounted.
     - serious
     - fabric_rst clears the admission register at the edge at which it resets the mode registers, so the last
       beat is accepted at the fourth edge (the fifth if the synchronizer resolves late) and runs the map of its
       transfer edge. The credit stall count is unchanged.
     - test=resets with reset=fabric and reset=both (eight hresetn pulses under a map whose every field differs
       from the reset map), at both periods and at NUM_BANKS 4 to 8
   * - R56
     - A CTRL write whose decide cycle ended in the hclk cycle in which the fabric saw CORE_IN_RESET fall started
       its command ahead of the reload, since the reload was marked pending only at the next hclk edge. Admission
       opened before the reload, the reload drained behind beats of k = 8, and a transfer queued behind the write
       waited 84 to 86 hclk cycles.
     - medium
     - The reload is due from the cycle in which CORE_IN_RESET is seen to fall: it starts in that cycle if the
       channel is idle, and no transfer's command starts in it.
     - test=resets with reset=core and reset=both (a CTRL write swept across the release of rst_core_n, beats of
       k = 8 and a second CTRL write queued behind it), at both periods and at NUM_BANKS 4 to 8
