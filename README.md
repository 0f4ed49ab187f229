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
sign-off times it at its own period. Every figure below comes from run r33, `make signoff` from a clean
checkout of commit f0a82db with build/ empty, the closing run of release 1.3, unless the row names another source.
The power figures come from the power table (`make power-table`) and the leakage report (`make leakage`) on r33's
sign-off runs and netlist. `runs/` holds the table and a record of each run. The picture above is drawn from r33's
final DEF by `make floorplan-image`. It shows the SRAM columns at the east edge, the sliced flops coloured by bit
band, and the pin edges. Figures marked (estimate) rest on the SRAM's typical-only timing view or its Liberty power.

| target | specification | acu, 943 ps | acu_fast, 833 ps | source |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps or 833 ps, 28 ps uncertainty | +141.9 ps | +31.9 ps, inclusive scan c2 into c3 | r33 sign-off, worst paths |
| hold at FF (and SS, TT) | 10 ps uncertainty | +11.6 ps | +11.6 ps | r33 sign-off |
| fabric clock | 2 ns, 40 ps uncertainty, asynchronous | met; every crossing with its scheme | same | r33 sign-off |
| scan shift mode | both clocks 10 ns | +7,299.2 ps setup at SS, +11.6 ps hold at FF; 17 chains shift a pattern in simulation | same | r33 sign-off, scan shift |
| port budgets | req 380 ps in, ret 470 ps out, AHB 1.0 ns | margins at SS from the Liberty view: request inputs 163.3 ps, ret_credit 245.9 ps, req_ready 218.8 ps, return outputs 191.6 ps, AHB 298.4 and 442.8 ps | 53.3, 135.9, 108.8 and 81.6 ps; AHB the same | r33 hand-off read-back |
| request to return latency, no bank contention | at most 18 cycles | 14 cycles | 14 cycles | r33 bench, every run |
| sustained rate | one beat a cycle | 1,000 beats and 8,000 row updates per 1,000 cycles | same | r33 bench test=workload |
| outline | 1.5 times as tall as wide, 56% start | core 98.658 x 147.960 um (14,597 um2), aspect 1.4997, 56.0%; die 100.818 x 150.120 um (15,135 um2) | same layout | floorplan check, frozen since r02 |
| placed cells | about 52,000 (estimate) | 55,248 placed, 756 of them spare cells (40,409 at synthesis); 68.8% of the core | same layout | r33 sign-off, floorplan check |
| pins | request and return west by operand bit, lanes interleaved; AHB, hclk, scan north; SRAMs east, R0 | floorplan check and hand-off read-back pass | same layout | r33 floorplan check and read-back |
| slice script | every sliced flop in its bit band | 6,272 flops, none outside its band | same layout | r33 floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power on M9 straps and an M8 strap over every rail | same layout | r33 sign-off |
| static IR drop | 3% per rail; 2.5 mW per SRAM at 943 ps, 2.83 mW at 833 ps | 1.19% VDD, 1.37% VSS | 1.34% VDD, 1.55% VSS | r33 sign-off (estimate), worst at bank 6's SRAM |
| SLVT share | at most 28% of cells | 7.7% (4,229 of 55,248) | same layout | r33 floorplan check |
| scan and clock gating | full scan, clock gating | 9,022 scan flops in 17 chains, 58 clock gates | same layout | r33 floorplan check |
| clock tree | built, within sign-off's bars | clk_core insertion 208.4 to 236.2 ps at SS, skew 27.8 ps; SRAM clock pins 145.5 to 161.8 ps; port registers within 10.2 ps of the mean (bar 41.7 ps at 833 ps); slew 27.9 ps at TT (bar 60 ps) | same | r33 clock report, sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC markers beyond stock rules on the windows drawn, LVS and routing pass | same | r33 sign-off |
| function | bench, coverage, mutants, gate simulation | 12 runs pass; 99.3% lines, 99.1% branches; 28 of 30 and 19 of 20 mutants; 24 of 24 gate-level items | the same at 833 ps | r33 sign-off |
| power | | 103.4 mW on test=workload at TT (estimate), 36.18 mW of it the logic's, 6.48 mW the clock network's; logic leakage 0.497 mW at SS | 116.3 mW (estimate), 40.27 and 7.22 mW | r33 sign-off, power table, leakage report |

## Status

**Release 1.0 is commit 73460fe** (runs r08 and r09), closed at 943 ps alone. **Release 1.1 is commit
746a7ea** (runs r12, r13 and r14), both grades from one layout closed at 833 ps. **Release 1.2 is commit
7d00bcf** (runs r17, r18 and r19), with spare cells, a metal-only ECO stage, the SRAM clock trunk and a
larger hold margin.

**Release 1.3 is commit f0a82db** (runs r33, r34 and r35). It takes the logic's power down, with the
function, outline, pins and limits of release 1.2: a clock tree of BUFx6f leaves, the kit's delay cells for hold,
the SRAM's delays taken 1.5 times late by the repairs from the tree on, the spare flops on the tree so that an ECO
can add a register, and a last layout step that moves SLVT cells with setup slack to their LVT twins. Its RTL
mends two reset faults (review rows R55 and R56): a beat could be accepted under the reset OPMAP one clk_core
cycle after hresetn's core copy had reset the mode registers, and a transfer's command could start ahead of the
reload in the hclk cycle in which the fabric sees CORE_IN_RESET fall. Both mends changed the netlist, so the
layout was built again from synthesis; no ECO was needed. Commits after f0a82db change the record (1490c14),
documents, pictures, run records and tests only; the RTL and the layout are release 1.3's.

- Run r33, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of f0a82db with build/ empty
  (2026-12-26 12:26 to 14:43 UTC), printed **SIGNOFF PASS** for acu and acu_fast (28 checks each; the record
  was renewed from it, runs/signoff.csv in 1490c14), and every project check passed: the floorplan check, the
  hand-off read-back at both periods, the clock report, both grades' worst paths, the four-state reset check,
  the leakage step's six bad inputs, the power table of both grades, the leakage report and its bad input, and
  the scan shift. Exit status 0. The SRAM what-if, a what-if that the target prints without judging, misses in
  one bank by 0.7 ps (below).
- `signoff run --release` on r33's build, from a checkout of 1490c14 (f0a82db with the renewed record):
  **SIGNOFF PASS** for acu (r34, 14:44 to 15:43 UTC) and acu_fast (r35, 15:43 to 16:47), each with release
  true, no check unrun and the record compared 18 of 18.
- Both trial ECOs ran on r33's final database from a checkout of f0a82db (e12, e13): each stage's proof was
  EQUIVALENT, cells and clock pins unchanged, and each passed the hand-off read-back on its own views (req_ready
  83.1 and 46.6 ps at 833 ps). The gates-only trial's own sign-off (acu_eco) was run whole, function group
  included, by mistake: every check passed, bench, coverage, mutants and gate level included, but the record,
  which holds no bench figures for the trial, so it reads SIGNOFF FAIL on that one listed item (setup +30.6 ps,
  hold +11.6 ps at 833 ps).
  The register trial's own sign-off (acu_eco_register, with `--only` every check but the function group and the
  goals, as before) passed 24 checks with nothing failed, the clock tree kept in [frozen] (11 of 11) and the
  record compared 14 of 14, setup +18.1 ps at 833 ps (SIGNOFF PARTIAL). The gates-only trial's timing at 943 ps
  (acu_eco_943, `--only timing`) passed 8 checks, setup +140.6 ps.
- The function group ran on the mended RTL in r33 (12 bench runs at each period, coverage, mutants, 24
  gate-level items), and the testbench at 4 to 7 banks in CI's run of f0a82db. Before the mends, test=resets
  fails with reset=core, reset=fabric and reset=both (runs/r33-closing.rst).

Since release 1.3 a directed testbench checks the event counters across hresetn (`tb/acu_hresetn_count_tb.sv`,
`make hresetn-count`, in CI and in `make signoff`). The locked testbench treats three of the counters as unknown
at hresetn, so with hresetn leaving the core's COUNT_ENABLE set every earlier test passed. On the unchanged RTL
the new test passes at 943 and 833 ps: in each of its four hresetn pulses BEATS and LANES count all of the 44 to
46 beats accepted and ROW_UPDATES rises by nine less, as *ACU Interface*, section Registers, now states. With
that fault planted (`tests/cases/count_enable_kept_on_hresetn.patch`) ROW_UPDATES counts every beat and the test
fails, both in `make hresetn-count-cases` and in the sign-off's faults check, which lists the patch
(`signoff/acu.toml`; 1 of 1 caught). These figures come from `make hresetn-count` and `make hresetn-count-cases`
on commit 73e7aaa.

Earlier builds of release 1.3 are recorded too: r21 (8924c43) built its layout before the leakage step, and r29
(b4920e9) with it but before the reset mends, both passing both grades; r29's own `make signoff` missed one stale
bad input of the leakage step (mended in 9b77742). The records are in `runs/r21-record.rst`,
`runs/r22-r24-release.rst`, `runs/vt1-vt3-leakage-recovery.rst`, `runs/r29-closing.rst` and
`runs/r33-closing.rst`. Release 1.3's figures beside release 1.2's:

| figure | release 1.2 (r17) | release 1.3 (r33) |
|---|---|---|
| logic power, acu at 943 ps (power less the SRAMs') | 41.19 mW | 36.18 mW (-12.2%; target at most 37.08) |
| clock network, acu | 9.90 mW | 6.48 mW (-34.5%; target at most 7.43) |
| logic power, acu_fast at 833 ps | 45.85 mW | 40.27 mW (-12.2%; target at most 41.27) |
| clock network, acu_fast | 11.03 mW | 7.22 mW (-34.5%; target at most 8.27) |
| power in all, acu / acu_fast (estimate) | 108.4 / 121.8 mW | 103.4 / 116.3 mW |
| setup at SS, acu / acu_fast | +159.4 / +49.4 ps | +141.9 / +31.9 ps |
| hold at FF, both grades and modes | +11.7 ps | +11.6 ps |
| read into B2 with the SRAM 1.5x late, 833 ps (what-if) | -34.0 to -16.2 ps | -0.7 to +31.0 ps |
| static drop, acu / acu_fast (VSS, estimate) | 1.37% / 1.55% | 1.37% / 1.55% |
| placed cells, SLVT share | 55,899, 18.3% | 55,248, 7.7% |
| logic leakage at SS (`make leakage`) | not measured | 0.497 mW |
| logic leakage at TT in the power table, acu | 0.127 mW | 0.071 mW |
| clock cells, hold buffers, repair buffers | 1,025, 5,785, 6,694 | 814, 5,130, 6,094 |
| clk_core insertion at SS, skew | 226.2 to 254.7 ps, 28.4 ps | 208.4 to 236.2 ps, 27.8 ps |
| port margins at 833 ps (request, ret_credit, req_ready, return) | 56.3, 81.1, 20.1, 18.1 ps (old read-back) | 53.3, 135.9, 108.8, 81.6 ps |
| cell area, wire length | 8,001.3 um2, 499,346 um | 7,742.3 um2, 486,348 um |
| global-route overflow | 254 gcell edges | 289 gcell edges |

Power by cell class, mW, acu at 943 ps and acu_fast at 833 ps (r33, power table; release 1.2's at 943 ps
from r17):

| class | release 1.2, acu | acu | acu_fast |
|---|---|---|---|
| scan flops (9,022) | 15.54 | 15.55 | 17.32 |
| clock buffers | 9.79 (1,025) | 6.36 (814) | 7.09 |
| clock gates (58) | 0.12 | 0.12 | 0.13 |
| hold buffers | 1.54 (5,785) | 0.81 (5,130) | 0.90 |
| repair buffers | 4.22 (6,694) | 3.83 (6,094) | 4.25 |
| logic rebuilt by the repairs | 0.64 | 1.22 | 1.35 |
| port and slew buffers | 0.40 | 0.39 | 0.44 |
| synthesized logic | 8.94 | 7.83 | 8.71 |
| spare cells | 0.00 | 0.07 | 0.08 |
| logic in all | 41.19 | 36.18 | 40.27 |

`runs/p1-p16-power.rst` and the records above have the runs and report lines; *ACU Specification*, sections
Clocks, scan and clock gating and Power, gives the plan, the budget by unit and the leakage step.

Done in release 1.3:

- Power: the logic's power at least 10% and the clock network's at least 25% below release 1.2's at both
  grades (table above). The leaves of the clock tree are BUFx6f, each clocking up to 32 registers within
  30 um; the hold repair pads with the kit's RVT delay cells and uses them for nothing else. The repair
  buffers were traced to the timing-driven placement (5,693 of 6,694) and the scan_en tree (811, idle in
  functional mode), spread over 3,075 drivers with no single cause, and were left.
- Threshold voltages for leakage: after the routed repair, SLVT cells move to their LVT twins where every
  path through them keeps 30 ps of setup slack at 833 ps in the repair's timing; flops, clock cells, the
  ports' paths and dont_touch cells keep theirs, and ends under 15 ps of hold keep their hold. On r33's
  layout the step moved 5,197 cells and the SLVT share from 17.1% to 7.7%, and the logic's leakage at SS is
  0.497 mW; on r21's layout it took that leakage from 0.708 to 0.467 mW (runs vt1 to vt3 and r29). The
  step's six bad inputs each stop it (`make vt-recover-cases`, in `make signoff`). The flow's own power
  recovery had stopped with STA-0103 and a recovery step in a hook changed no cell (p10, p11).
- The SRAM what-if (review row R26) reads -0.7 to +31.0 ps at 833 ps against release 1.2's -34.0 to -16.2 ps:
  every repair from the clock tree on takes the SRAM's delays 1.5 times late. One bank misses by 0.7 ps
  (below).
- Spare flops on the tree (R25, R46): clocked from a leaf before the tree is built, D tied, output open, off
  the scan chains, with the design's synchronous reset through their D cone when used. The register-adding
  trial (`tests/cases/eco_register_trial.patch`, `make eco-register`) maps its register onto a spare flop
  (spare_26_flop on r33's database, e13, stage proof EQUIVALENT). On r29's database (e11, commit b4920e9) its
  own sign-off (`signoff/acu_eco_register.toml`) passed 24 checks with nothing failed and the record compared
  14 of 14 (SIGNOFF PARTIAL: the function group and goals judge the released function, so they are left out),
  the clock tree kept in [frozen], and the gates-only trial (e10) passed too (acu_eco 24 checks, acu_eco_943
  8 checks). Both patches apply to f0a82db and are run there by `make eco-metal` and `make eco-register`
  (e12, e13 above).
- The hand-off read-back counts the port margins from the registers' mean clock arrival, through a clock
  table that the views script writes beside each Liberty view; *ACU Integration Notes* say which figure the
  chip's team should read.
- The power table (`make power-table`) and the leakage report (`make leakage`), run by `make signoff`, each
  with bad inputs.
- Review rows R39 to R46 come from a fresh review of these changes, R47 to R53 from a fresh review of the
  leakage step, R54 from the closing run r29, and R55 and R56 are the two reset faults of the RTL, each with
  its test in test=resets.

Open, each written down with its reason:

- The SRAM what-if at 833 ps misses by 0.7 ps in bank 3 (r33), the read from the SRAM into B2 with the
  SRAM's delays 1.5 times late. The routed repair, which takes the SRAM just as late, worked on this bank's
  read into B2 (g_bank[3].u_bank.b2_new[30]) as its worst end and ended at -3.47 ps in its own timing on
  r33's placement; on r21's and r29's placement the what-if passed by 14.0 ps or more. Sign-off,
  with the SRAM 10% late, passes the same path by 86.5 ps at 833 ps. No ECO was made for it.
- The leakage step's margin is read in the repair's timing, which reads the new worst path about 5 ps better
  than sign-off: on r21's layout acu_fast's worst setup fell from 32.1 to 28.6 ps (r29), and with vt1's step
  the review counted the sign-off ends within 40 ps at 833 ps growing from 9 to 145. Neither was measured
  before the step on r33's layout. A metal-only ECO cannot take an implant back (R49). LVT cells were not
  moved on to RVT.
- The hold buffers were moved to delay cells, but the scan chains' order was not changed to meet shift hold
  by itself. 2,697 of release 1.2's hold buffers ended at a scan input.
- Global routing ends with 289 gcell edges over the adjusted capacity by one track (r33; 254 in release 1.2,
  486 in r29), all with free tracks; detailed routing is clean. The cause was not studied.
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
  forced to write its row back (110, numbered 109 before the reset mends) move STATUS.IDLE by one clk_core cycle after a window operation,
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

The RTL was frozen at commit 75a46e6. Since then an RTL change needs a reason from a report, a review or a
failing test. The changes since are the simulation hook for the synchronizer model, which synthesis does not
read, and release 1.3's two reset mends (a211566 and a471a84, review rows R55 and R56). The outline that the 56%
starting utilization gives is frozen with it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/acu.toml --only lock,design,bench,coverage,mutants,faults` (the testbench's
runs, line and branch coverage, the mutants, and the project's own fault) and beside it the testbench at 833 ps
(`signoff/acu_fast.toml --only lock,design,bench`), the testbench at 4 to 7 banks, the four-state reset
check and its bad input, the event counters across hresetn and their bad input, synthesis, the flow through placement with its checks (spare cells included), equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF for both grades, the floorplan and scan check with
its bad inputs, and the scan shift through the placed netlist with its bad inputs, and the placed
check's own bad input, and the power table's bad inputs. A clean clone of 038bdef ran it in 28.3 minutes with an
empty HOME and nothing else running, all 16 steps passing (04:30:31 to 04:58:51 UTC; the function step took
19.0 minutes of it). A clean clone of f0a82db, with 14 steps, took 30.6 minutes beside the sign-off run r33. Other targets: `make bench` (all testbench runs), `make model` and `make model-faults` (the protocol models,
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
`make vt-recover-cases` (the leakage step on the repaired database, and its six bad inputs), `make hresetn-count`
and `make hresetn-count-cases` (the event counters across hresetn, and their bad input), `make spares-image`. `tb/formal/prove.sh` runs the proof for the SRAM write-clock mutant (about 8 minutes).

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
