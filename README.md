# Lanesboro-ACU

Lanesboro-ACU is the shader cluster's same-address combining atomic unit, built as one flat ASAP7 hard
macro named `acu`. Each cycle it takes one request beat of eight lanes, sorts the lanes by word address,
combines lanes that hit the same word with a segmented scan, performs one read-modify-write per 64-bit row
in eight SRAM banks (2,048 words), and returns every lane's fetched value in lane order over a credited
link. AHB-Lite on a separate fabric clock holds the mode registers, event counters and a window for
initializing words. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`.

![Floorplan of the final layout: SRAM columns, sliced flops coloured by bit band, pin edges](doc/floorplan.png)

## Targets and measured results

The block comes in two speed grades from one RTL, one netlist and one layout: `acu` with clk_core at
943 ps (1.06 GHz) and `acu_fast` at 833 ps (1.2 GHz). The layout is closed at 833 ps, and each grade's
sign-off times it at its own period. Every figure below comes from run r29, `make signoff` from a clean
checkout of commit b4920e9 with build/ empty, the closing run of release 1.3, unless the row names another source.
The power figures come from the power table (`make power-table`) and the leakage report (`make leakage`) on r29's
sign-off runs and netlist. `runs/` holds the table and a record of each run. The picture above is drawn from r21's
final DEF by `make floorplan-image`; r29 places every one of its 103,937 cells where r21 does, since its last step
changes masters only. It shows the SRAM columns at the east edge, the sliced flops coloured by bit band, and the pin
edges. Figures marked (estimate) rest on the SRAM's
typical-only timing view or its Liberty power.

| target | specification | acu, 943 ps | acu_fast, 833 ps | source |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps or 833 ps, 28 ps uncertainty | +138.6 ps | +28.6 ps, inclusive scan c2 into c3 | r29 sign-off, worst paths |
| hold at FF (and SS, TT) | 10 ps uncertainty | +10.9 ps | +10.9 ps | r29 sign-off |
| fabric clock | 2 ns, 40 ps uncertainty, asynchronous | met; every crossing with its scheme | same | r29 sign-off |
| scan shift mode | both clocks 10 ns | +7,294.1 ps setup at SS, +10.9 ps hold at FF; 17 chains shift a pattern in simulation | same | r29 sign-off, scan shift |
| port budgets | req 380 ps in, ret 470 ps out, AHB 1.0 ns | margins at SS from the Liberty view: request inputs 165.4 ps, ret_credit 238.6 ps, req_ready 193.7 ps, return outputs 170.1 ps, AHB 294.3 and 477.7 ps | 55.4, 128.6, 83.7 and 60.1 ps; AHB the same | r29 hand-off read-back |
| request to return latency, no bank contention | at most 18 cycles | 14 cycles | 14 cycles | r29 bench, every run |
| sustained rate | one beat a cycle | 1,000 beats and 8,000 row updates per 1,000 cycles | same | r29 bench test=workload |
| outline | 1.5 times as tall as wide, 56% start | core 98.658 x 147.960 um (14,597 um2), aspect 1.4997, 56.0%; die 100.818 x 150.120 um (15,135 um2) | same layout | floorplan check, frozen since r02 |
| placed cells | about 52,000 (estimate) | 55,405 placed, 756 of them spare cells (40,354 at synthesis); 68.6% of the core | same layout | r29 sign-off, floorplan check |
| pins | request and return west by operand bit, lanes interleaved; AHB, hclk, scan north; SRAMs east, R0 | floorplan check and hand-off read-back pass | same layout | r29 floorplan check and read-back |
| slice script | every sliced flop in its bit band | 6,272 flops, none outside its band | same layout | r29 floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power on M9 straps and an M8 strap over every rail | same layout | r29 sign-off |
| static IR drop | 3% per rail; 2.5 mW per SRAM at 943 ps, 2.83 mW at 833 ps | 1.19% VDD, 1.37% VSS | 1.34% VDD, 1.55% VSS | r29 sign-off (estimate), worst at bank 5's SRAM |
| SLVT share | at most 28% of cells | 7.0% (3,897 of 55,405) | same layout | r29 floorplan check |
| scan and clock gating | full scan, clock gating | 9,022 scan flops in 17 chains, 58 clock gates | same layout | r29 floorplan check |
| clock tree | built, within sign-off's bars | clk_core insertion 211.7 to 242.6 ps at SS, skew 30.9 ps; SRAM clock pins 142.7 to 157.0 ps; port skew 12.5 ps (bar 47.2 ps); slew 34.3 ps at TT (bar 60 ps) | port skew bar 41.7 ps | r29 clock report, sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC markers beyond stock rules on the windows drawn, LVS and routing pass | same | r29 sign-off |
| function | bench, coverage, mutants, gate simulation | 12 runs pass; 99.3% lines, 99.1% branches; 28 of 30 and 19 of 20 mutants; 24 of 24 gate-level items | the same at 833 ps | r29 sign-off |
| power | | 103.4 mW on test=workload at TT (estimate), 36.19 mW of it the logic's, 6.34 mW the clock network's; logic leakage 0.467 mW at SS | 116.2 mW (estimate), 40.29 and 7.07 mW | r29 sign-off, power table, leakage report |

## Status

**Release 1.0 is commit 73460fe** (runs r08 and r09), closed at 943 ps alone. **Release 1.1 is commit
746a7ea** (runs r12, r13 and r14), both grades from one layout closed at 833 ps. **Release 1.2 is commit
7d00bcf** (runs r17, r18 and r19), with spare cells, a metal-only ECO stage, the SRAM clock trunk and a
larger hold margin.

**Release 1.3's candidate is commit b4920e9** (runs r29, r30 and r31), not yet signed off by one whole `make
signoff`. It takes the logic's power down, with the function, RTL, outline, pins and limits of release 1.2: a
clock tree of BUFx6f leaves, the kit's delay cells for hold, the SRAM's delays taken 1.5 times late by the repairs
from the tree on, the spare flops on the tree so that an ECO can add a register, and a last layout step that moves
SLVT cells with setup slack to their LVT twins.

- Run r29, `make signoff` from a clean checkout of b4920e9 with build/ empty (2026-12-25 22:47 to 2026-12-26
  00:35 UTC), printed **SIGNOFF PASS** for acu and acu_fast (29 checks each, the record compared 18 of 18).
  Every project check passed but one: the floorplan check, the hand-off read-back at both periods, the clock
  report, both grades' worst paths, the four-state reset check, the power table of both grades, the leakage
  report and its bad input, the scan shift and the SRAM what-if. The failing one is a bad input of the leakage
  step itself: the case that lets flops through no longer stopped the step, since the ports' filter, added last,
  holds every flop too (each is on scan_en's and a reset's path). The target's exit status was 2. Commit
  9b77742 mends the case, and the step's five bad inputs, run again on r29's build, each stopped it. A closing
  run of the mended commit remains to do; the layout does not depend on the case.
- `signoff run --release` passed on r29's build for acu (r30) and acu_fast (r31), release true and nothing
  unrun.
- Both trial ECOs ran on r29's final database (e10, e11), with their stage proofs EQUIVALENT and their own
  sign-off passing (below).

Commits after b4920e9 change the step's bad inputs (9b77742 mends the flop case, 978383a and ce35639 add one
for its slew check), run records and documents only; none changes the layout. Earlier builds of the
release are recorded too: r21 (8924c43) built release 1.3's layout before the leakage step
and passed both grades; r24 rebuilt it. The records are in `runs/r21-record.rst`, `runs/r22-r24-release.rst`,
`runs/vt1-vt3-leakage-recovery.rst` and `runs/r29-closing.rst`. Release 1.3's figures beside release 1.2's:

| figure | release 1.2 (r17) | release 1.3 (r29) |
|---|---|---|
| logic power, acu at 943 ps (power less the SRAMs') | 41.19 mW | 36.19 mW (-12.1%; target at most 37.08) |
| clock network, acu | 9.90 mW | 6.34 mW (-36.0%; target at most 7.43) |
| logic power, acu_fast at 833 ps | 45.85 mW | 40.29 mW (-12.1%; target at most 41.27) |
| clock network, acu_fast | 11.03 mW | 7.07 mW (-35.9%; target at most 8.27) |
| power in all, acu / acu_fast (estimate) | 108.4 / 121.8 mW | 103.4 / 116.2 mW |
| setup at SS, acu / acu_fast | +159.4 / +49.4 ps | +138.6 / +28.6 ps |
| hold at FF, both grades and modes | +11.7 ps | +10.9 ps |
| read into B2 with the SRAM 1.5x late, 833 ps (what-if) | -34.0 to -16.2 ps | +14.0 to +26.2 ps |
| static drop, acu / acu_fast (VSS, estimate) | 1.37% / 1.55% | 1.37% / 1.55% |
| placed cells, SLVT share | 55,899, 18.3% | 55,405, 7.0% |
| logic leakage at SS (`make leakage`) | not measured | 0.467 mW (0.708 before the leakage step, r21) |
| logic leakage at TT in the power table, acu | 0.127 mW | 0.066 mW |
| clock cells, hold buffers, repair buffers | 1,025, 5,785, 6,694 | 755, 5,066, 6,712 |
| clk_core insertion at SS, skew | 226.2 to 254.7 ps, 28.4 ps | 211.7 to 242.6 ps, 30.9 ps |
| port margins at 833 ps (request, ret_credit, req_ready, return) | 56.3, 81.1, 20.1, 18.1 ps (old read-back) | 55.4, 128.6, 83.7, 60.1 ps |
| cell area, wire length | 8,001.3 um2, 499,346 um | 7,713.8 um2, 491,774 um |
| global-route overflow | 254 gcell edges | 486 gcell edges |

Power by cell class, mW, acu at 943 ps and acu_fast at 833 ps (r29, power table; release 1.2's at 943 ps
from r17):

| class | release 1.2, acu | acu | acu_fast |
|---|---|---|---|
| scan flops (9,022) | 15.54 | 15.42 | 17.18 |
| clock buffers | 9.79 (1,025) | 6.22 (755) | 6.93 |
| clock gates (58) | 0.12 | 0.12 | 0.14 |
| hold buffers | 1.54 (5,785) | 0.84 (5,066) | 0.93 |
| repair buffers | 4.22 (6,694) | 4.20 (6,712) | 4.67 |
| logic rebuilt by the repairs | 0.64 | 0.98 | 1.09 |
| port and slew buffers | 0.40 | 0.41 | 0.45 |
| synthesized logic | 8.94 | 7.93 | 8.83 |
| spare cells | 0.00 | 0.07 | 0.08 |
| logic in all | 41.19 | 36.19 | 40.29 |

`runs/p1-p16-power.rst` and the records above have the runs and report lines; *ACU Specification*, sections
Clocks, scan and clock gating and Power, gives the plan, the budget by unit and the leakage step.

Done in release 1.3's candidate:

- Power: the logic's power at least 10% and the clock network's at least 25% below release 1.2's at both
  grades (table above). The leaves of the clock tree are BUFx6f, each clocking up to 32 registers within
  30 um; the hold repair pads with the kit's RVT delay cells and uses them for nothing else. The repair
  buffers were traced to the timing-driven placement (5,693 of 6,694) and the scan_en tree (811, idle in
  functional mode), spread over 3,075 drivers with no single cause, and were left.
- Threshold voltages for leakage: after the routed repair, 5,326 SLVT cells move to their LVT twins where
  every path through them keeps 30 ps of setup slack at 833 ps in the repair's timing; flops, clock cells,
  the ports' paths and dont_touch cells keep theirs, and ends under 15 ps of hold keep their hold. The SLVT
  share fell from 16.6% to 7.0% and the logic's leakage at SS from 0.708 to 0.467 mW (runs vt1 to vt3, r29).
  The step's six bad inputs stop it (`make vt-recover-cases`, in `make signoff`; the sixth, for its slew and
  capacitance check, came after r29). The flow's own power recovery had stopped with STA-0103 and a recovery step in a hook changed no cell (p10, p11).
- The SRAM what-if (review row R26) passes in every bank: every repair from the clock tree on takes the
  SRAM's delays 1.5 times late.
- Spare flops on the tree (R25, R46): clocked from a leaf before the tree is built, D tied, output open, off
  the scan chains, with the design's synchronous reset through their D cone when used. The register-adding
  trial (`tests/cases/eco_register_trial.patch`, `make eco-register`) mapped its register onto a spare flop;
  on r29's database (e11) its stage proof was EQUIVALENT and its own sign-off (`signoff/acu_eco_register.toml`)
  passed 24 checks with nothing failed and the record compared 14 of 14 (SIGNOFF PARTIAL: the function
  group and goals judge the released function, so they are left out), setup +27.6 ps at 833 ps, the clock
  tree kept in [frozen]. The gates-only trial (e10) passed again (acu_eco 24 checks, acu_eco_943 8 checks,
  nothing failed), and both trials passed the hand-off read-back on their own views (req_ready 28.7 and
  13.8 ps at 833 ps).
- The hand-off read-back counts the port margins from the registers' mean clock arrival, through a clock
  table that the views script writes beside each Liberty view; *ACU Integration Notes* say which figure the
  chip's team should read.
- The power table (`make power-table`) and the leakage report (`make leakage`), run by `make signoff`, each
  with bad inputs.
- Review rows R39 to R46 come from a fresh review of these changes, R47 to R53 from a fresh review of the
  leakage step, and R54 from the closing run.

Open, each written down with its reason:

- No whole `make signoff` of one commit has yet passed every check for release 1.3: r29's only miss is the
  stale bad input above, mended in 9b77742, whose own closing run is still to do. r30 and r31 are release runs
  on r29's build.
- The leakage step's margin is read in the repair's timing, which reads the new worst path about 5 ps better
  than sign-off: acu_fast's worst setup fell from 32.1 to 28.6 ps, and with vt1's step the review counted the
  sign-off ends within 40 ps at 833 ps growing from 9 to 145 (not counted on r29). A metal-only ECO cannot take an implant back (R49). LVT cells were not moved on
  to RVT.
- The hold buffers were moved to delay cells, but the scan chains' order was not changed to meet shift hold
  by itself. 2,697 of release 1.2's hold buffers ended at a scan input.
- Global routing ends with 486 gcell edges over the adjusted capacity by one track (254 in release 1.2), all
  with free tracks; detailed routing is clean. The cause was not studied.
- Hold into the SRAM at FF is 13.5 ps on the test layout and rests on the typical view's 50 ps hold time;
  the what-if has no hold column (R42).
- The power figures are averages over the whole workload run, start and drain included. The workload keeps
  every lane and bank busy, so what clock gating saves on idle lanes and banks is not measured (*ACU
  Specification*, section Power).
- A register that an ECO adds is on no scan chain. A patch that changes a clock gate's enable or a
  register's form fails only at the stage's last proof (R28).
- The flow's own constraints carry the SRAM's derates from the clock tree on (R34). Sign-off and the hand-off
  views read the project's constraints.
- The views' late arcs read about 5% shorter than the database's own timing at SS, so the read-back's input
  margins read high (*ACU Integration Notes*, Known limits).
- The hold aim of 10 ps leaves room for the 4 to 6 ps by which flat timing at a chip's top can read hold
  inside a block worse; no flat run of this block was made.
- Three mutants survive the draw, as in release 1.0: B3 left out of a bank's busy (16) and a window read
  forced to write its row back (109) move STATUS.IDLE by one clk_core cycle after a window operation,
  within the lag that *ACU Interface* allows, so no test that follows the interface can kill them, and no
  proof at the ports was made (`tb/README.rst`). The SRAM write clock inverted (11) is proved invisible at
  its bank's ports (`tb/formal/prove.sh`).
- At 833 ps the locked testbench does not check the lengths of AHB-Lite command transfers in hclk
  cycles, which it checks only near 943 ps. *ACU Interface* says so.
- The sign-off DRC deck runs on 36 of the die's 176 windows, as the command draws them. Run w1 drew 17
  more sets on release 1.1's geometry: every draw passed, and 147 distinct windows were checked. The draw
  almost never takes the windows over the SRAM columns (`make drc-windows` counts them).
- The routed repair repairs setup and hold, not slew.
- The SRAM has only a typical timing view, taken 10% late at SS; power and the drop rest on its Liberty
  power; it has no layout, so DRC and LVS see it as its LEF. The kit has no LVS deck, so the LVS check
  traces the GDS's metal and vias to the cells' pins and extracts no device.
- In the bench's own builds the synchronizer wrappers' flops are replaced by the late-resolving model,
  so only the netlist runs exercise those flops.
- scan_en's own switching is timed only in the views, since sign-off holds it in both modes.

The RTL is frozen at commit 75a46e6. Since then an RTL change needs a reason from a report, a review
or a failing test; the only one since is the simulation hook for the synchronizer model, which synthesis
does not read. The outline that the 56% starting utilization gives is frozen with it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/acu.toml --only lock,design,bench,coverage,mutants` (the testbench's
runs, line and branch coverage, and the mutants) and beside it the testbench at 833 ps
(`signoff/acu_fast.toml --only lock,design,bench`), the testbench at 4 to 7 banks, the four-state reset
check and its bad input, synthesis, the flow through placement with its checks (spare cells included), equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF for both grades, the floorplan and scan check with
its bad inputs, and the scan shift through the placed netlist with its bad inputs, and the placed
check's own bad input, and the power table's bad inputs. A clean clone of b4920e9 ran it in 22.0 minutes with an
empty HOME, all 14 steps passing, beside the sign-off run r29 and the trial ECOs. Other targets: `make bench` (all testbench runs), `make model` and `make model-faults` (the protocol models,
outside CI; they need the Debian package rumur), `make layout` (the whole layout),
`make handoff RUN=NAME` (the hand-off views of the final database with their manifest, read back as the chip's team will; see `doc/integration.rst`) and
`make signoff` (everything from a clean checkout to GDS, then the sign-off command for both grades and the
project's own checks), `make worst-paths GRADE=acu_fast` and `make timing-classes-signoff GRADE=acu_fast`
(a grade's worst paths and its setup endpoints by pipeline stage), `make drc-windows DRC_DIRS=...`
(the distinct die windows that sign-off DRC draws of one GDS checked), `make sram-whatif GRADE=acu_fast`
(each bank's SRAM paths of a sign-off run with the SRAM 1.5 times late), `make eco-metal ECO_PATCH=...`
and `make eco-metal-views` (the metal-only ECO stage and its views), `make eco-register` (the register-adding
trial), `make power-table GRADE=acu_fast` (a grade's power by unit and cell class), `make leakage` and `make
leakage-cases` (the logic's leakage by threshold voltage at SS and TT, and its bad input), `make vt-recover` and
`make vt-recover-cases` (the leakage step on the repaired database, and its six bad inputs), `make spares-image`. `tb/formal/prove.sh` runs the proof for the SRAM write-clock mutant (about 8 minutes).

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator and
KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst`
lists with their versions and the steps that each runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the reference model, the SRAM's simulation model and the protocol models |
| tb/ | the self-checking testbench and the list of open items (`tb/pending`) |
| constraints/ | the functional and scan-shift constraints |
| flow/ | the flow's settings and Tcl hooks (floorplan, pins, grid, scan, slice, spare cells, clock tree, routing, ECO, metal-only ECO) |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks and the CI step runner |
| signoff/ | the sign-off configurations of both grades and the specification's limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review and integration notes |
| tests/cases/ | the bad inputs on which the project's own checks are seen to fail |
