# Lanesboro-ACU

Lanesboro-ACU is the shader cluster's same-address combining atomic unit, built as one flat ASAP7 hard
macro named `acu`. Each cycle it takes one request beat of eight lanes, sorts the lanes by word address,
combines lanes that hit the same word with a segmented scan, performs one read-modify-write per 64-bit row
in eight SRAM banks (2,048 words), and returns every lane's fetched value in lane order over a credited
link. AHB-Lite on a separate fabric clock holds the mode registers, event counters and a window for
initializing words. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`.

![Floorplan of the final layout: SRAM columns, sliced flops coloured by bit band, pin edges](doc/floorplan.png)

## Targets and measured results

Every figure comes from run r08, the closing `make signoff` from a clean checkout of commit 73460fe, unless
the row names another source; `runs/` holds the table and a record of each run. The picture above is r08's
final layout, drawn by `make floorplan-image`: the SRAM columns at the east edge, the sliced flops coloured by
bit band, and the pin edges. Figures marked (estimate) rest on the SRAM's typical-only timing view or its
Liberty power.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +46.8 ps slack on a path from an SRAM read (estimate); +53.8 ps on the worst path without an SRAM | r08 sign-off, worst paths |
| hold at FF (and SS, TT) | 10 ps uncertainty | +8.6 ps slack | r08 sign-off |
| fabric clock | 2 ns, 40 ps uncertainty, asynchronous | met; 85 crossings, each with its scheme | r08 sign-off |
| scan shift mode | both clocks 10 ns | +7,282.7 ps setup at SS, +8.6 ps hold at FF; 17 chains shift a pattern in simulation | r08 sign-off, scan shift |
| port budgets | req 380 ps in, ret 470 ps out, AHB 1.0 ns | sdc and slack pass; margins at SS from the Liberty view: request inputs 90.9 ps, ret_credit 232.3 ps, req_ready 186.5 ps, return outputs 170.5 ps | r08 sign-off, hand-off read-back |
| request to return latency, no bank contention | at most 18 cycles | 14 cycles | r08 bench, every run |
| sustained rate | one beat a cycle | 1,000 beats and 8,000 row updates per 1,000 cycles | r08 bench test=workload |
| outline | 1.5 times as tall as wide, 56% start | core 98.658 x 147.960 um (14,597 um2), aspect 1.4997, 56.0%; die 100.818 x 150.120 um (15,135 um2) | r08 floorplan check, frozen since r02 |
| placed cells | about 52,000 (estimate) | 54,621 placed (41,235 at synthesis), 69.2% of the core | r08 sign-off |
| pins | request and return west by operand bit, lanes interleaved; AHB, hclk, scan north; SRAMs east, R0 | floorplan check and hand-off read-back pass | r08 |
| slice script | every sliced flop in its bit band | 6,272 flops, none outside its band | r08 floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power on M9 straps and an M8 strap over every rail | r08 sign-off, floorplan check |
| static IR drop, 2.5 mW per SRAM | 3% per rail | 1.19% VDD, 1.37% VSS, both at the SRAM of bank 5 (estimate: SRAM current from its Liberty power on the workload, 5.9 mW each, above the 2.5 mW assumed) | r08 sign-off |
| SLVT share | at most 28% of cells | 12.2% (6,673 of 54,621) | r08 floorplan check |
| scan and clock gating | full scan, clock gating | 9,022 scan flops in 17 chains, 58 clock gates | r08 |
| clock tree | built, within sign-off's bars | clk_core insertion 206.7 to 237.1 ps at SS, skew 30.4 ps; port skew 16.3 ps (bar 47.2 ps); slew 15.8 ps | r08 clock report, sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC markers beyond stock rules (36 of 176 windows), LVS and routing pass | r08 sign-off |
| function | bench, coverage, mutants, gate simulation | 12 runs pass; 99.3% lines, 99.1% branches; 28 of 30 and 19 of 20 mutants; 24 of 24 gate-level items | r08 sign-off |
| power | | 107.9 mW on test=workload at TT, 67.2 mW of it reported as macro power (estimate: SRAM power from its Liberty) | r08 sign-off |

## Status

**Release 1.0 is commit 73460fe.** Run r08, `make signoff` from a clean checkout of that commit with an
empty build folder, printed **SIGNOFF PASS** (29 checks, the record of runs/signoff.csv among them), and
the project's own checks after it passed: outline, aspect and utilization, SLVT share, pin sides and
order, every sliced flop in its band, the hand-off views read back, clock insertion and skew at SS and FF,
the four-state reset check and the scan shift through all 17 chains of the final netlist. Run r09,
`signoff run signoff/acu.toml --release` on r08's build, printed SIGNOFF PASS with the release bars and
nothing open. The hand-off views are r08's (`make handoff`, see `doc/integration.rst`). Every figure in
the table above comes from r08 at 73460fe; later commits change only documents and records.

Closed: the specification's limits are met at every target, with the power grid on M8 and M9 across the
core (an M8 strap over every rail, runs g1 to g3), and `signoff/pending` is empty.

Open, each written down with its reason:

- Two mutants survive: B3 left out of a bank's busy, and a window read forced to write its row back.
  Both move STATUS.IDLE by one clk_core cycle after a window operation, within the lag that *ACU
  Interface* allows, so no test that follows the interface can kill them, and no proof at the ports was
  made (`tb/README.rst`). The SRAM write clock inverted is proved invisible at its bank's ports
  (`tb/formal/prove.sh`), and bit 21 of LANES is caught by test=counters.
- Figures that pass the SRAM rest on its typical-only timing view and its Liberty power, so the worst
  setup path (+46.8 ps, from an SRAM read), power and the drop are estimates. The SRAM has no layout, so
  DRC and LVS see it as its LEF.
- The sign-off DRC deck ran on 36 of the die's 176 windows, as the command draws them. Four more draws
  (seeds 2 to 5, runs/r09) passed too, but their overlap was not counted, so no run has covered every
  window.
- Global routing ends with 424 gcell edges over the adjusted capacity by one track, all with free
  tracks; detailed routing is clean.
- The ECO stage repairs setup and hold, not slew.
- The kit has no LVS deck, so the LVS check traces the GDS's metal and vias to the cells' pins and
  extracts no device.
- In the bench's own builds the synchronizer wrappers' flops are replaced by the late-resolving model,
  so only the netlist runs exercise those flops.
- scan_en's own switching is timed only in the shift views, since sign-off holds it in both modes.

The RTL is frozen at commit 75a46e6. Since then an RTL change needs a reason from a report, a review
or a failing test; the only one since is the simulation hook for the synchronizer model, which synthesis
does not read. The outline that the 56% starting utilization gives is frozen with it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/acu.toml --only lock,design,bench,coverage,mutants` (the testbench's
runs, line and branch coverage, and the mutants), the testbench at 4 to 7 banks, the four-state reset
check and its bad input, synthesis, the flow through placement with its checks, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check with
its bad inputs, and the scan shift through the placed netlist with its bad inputs. A clean clone of
af4cd3c ran it in 20.4 minutes with an empty HOME, every step passing. Other targets: `make bench` (all testbench runs), `make model` and `make model-faults` (the protocol models,
outside CI; they need the Debian package rumur), `make layout` (the whole layout),
`make handoff RUN=NAME` (the hand-off views of the final database with their manifest, read back as the chip's team will; see `doc/integration.rst`) and
`make signoff` (everything from a clean checkout to GDS, then the sign-off command and the project's own
checks). `tb/formal/prove.sh` runs the proof for the SRAM write-clock mutant (about 8 minutes).

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and
KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst`
lists with their versions and the steps that each runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the reference model, the SRAM's simulation model and the protocol models |
| tb/ | the self-checking testbench |
| constraints/ | the functional and scan-shift constraints |
| flow/ | the flow's settings and Tcl hooks (floorplan, pins, grid, scan, slice, clock tree, routing, ECO) |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks and the CI step runner |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review and integration notes |
| tests/cases/ | the bad inputs on which the project's own checks are seen to fail |
