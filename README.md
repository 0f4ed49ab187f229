# Lanesboro-ACU

Lanesboro-ACU is the shader cluster's same-address combining atomic unit, built as one flat ASAP7 hard
macro named `acu`. Each cycle it takes one request beat of eight lanes, sorts the lanes by word address,
combines lanes that hit the same word with a segmented scan, performs one read-modify-write per 64-bit row
in eight SRAM banks (2,048 words), and returns every lane's fetched value in lane order over a credited
link. AHB-Lite on a separate fabric clock holds the mode registers, event counters and a window for
initializing words. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`.

![Floorplan of the final layout: SRAM columns, sliced flops coloured by bit band, pin edges](doc/floorplan.png)

## Targets and measured results

Figures come from the whole sign-off run r06 (`make signoff` on commit ca87361; its layout is identical
to r04's) unless the row names another run; `runs/` holds the table and a record of each run. The
picture above is r06's final layout, drawn by `make floorplan-image`: the SRAM columns at the east edge,
the sliced flops coloured by bit band, and the pin edges.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +47.5 ps slack; the worst path through an SRAM read +50.5 ps (estimate: the SRAM has a typical view only) | r06 sign-off |
| hold at FF (and SS, TT) | 10 ps uncertainty | +7.3 ps slack | r06 sign-off |
| fabric clock | 2 ns, 40 ps uncertainty, asynchronous | met; 85 crossings, each with its scheme | r06 sign-off |
| scan shift mode | both clocks 10 ns | setup and hold met; 17 chains shift a pattern in simulation | r06 |
| port budgets | req 380 ps in, ret 470 ps out, AHB 1.0 ns | sdc and slack pass | r06 sign-off |
| request to return latency, no bank contention | at most 18 cycles | 14 cycles | bench, every run |
| sustained rate | one beat a cycle | 1,000 beats and 8,000 row updates per 1,000 cycles | bench test=workload |
| outline | 1.5 times as tall as wide, 56% start | core 98.658 x 147.960 um (14,597 um2), aspect 1.4997, 56.0%; die 100.818 x 150.120 um | r02, frozen |
| placed cells | about 52,000 (estimate) | 55,130 placed (41,235 at synthesis), 69.3% | r06 |
| pins | request and return west by operand bit, lanes interleaved; AHB, hclk, scan north; SRAMs east, R0 | floorplan check passes | r06 |
| slice script | every sliced flop in its bit band | 6,272 flops, none outside its band | r06 |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power on M9 straps, M8 only over the SRAMs (open) | r06 |
| static IR drop, 2.5 mW per SRAM | 3% per rail | 1.52% VDD, 2.59% VSS (estimate: SRAM current from its Liberty power on the workload, 5.9 mW each in the instance report, above the 2.5 mW assumed) | r06 sign-off |
| SLVT share | at most 28% of cells | 10.9% | r06 |
| scan and clock gating | full scan, clock gating | 9,022 scan flops in 17 chains, 58 clock gates | r06 |
| clock tree | built, within sign-off's bars | 212 ps insertion at SS, skew 44 ps, port skew 26 ps (bar 47 ps), slew 19 ps | r06 sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC markers beyond stock rules, LVS and routing pass | r06 sign-off |
| function | bench, coverage, mutants, gate simulation | 11 runs pass; 99.3% lines, 99.1% branches; 27 of 30 and 19 of 20 mutants; 88 of 88 gate runs | r06 sign-off |
| power | | 107.4 mW on test=workload at TT, 67.2 mW of it reported as macro power (estimate: SRAM power from its Liberty) | r06 sign-off |

## Status

Run r06 (`make signoff` on commit ca87361) printed **SIGNOFF PASS**, and the project's own checks after
it passed: outline and utilization, SLVT share, pin sides and order, every sliced flop in its band,
clock insertion and skew at SS and FF, the scan shift through all 17 chains and the four-state reset.
r06 is not yet the closing run: its bench, coverage, mutants, gate simulation and power checks read a
working tree with uncommitted testbench edits, so it is not a run of one commit. The closing run is a
whole `make signoff` from a clean checkout of one commit, after the open work below.

Open:

- M8 straps run only over the SRAMs (`signoff/pending`, m8_straps). Across the core the grid builder
  kept the rails' via stacks to M9 clear of every M8 strap and left the rails under them unconnected
  (PDN-0179), see run r02. The rails reach the M9 straps directly, and the drop is 2.59% against the 3%
  limit.
- Four mutants survive (bit 21 of the LANES counter, which needs 2^21 events; the SRAM write clock
  inverted; B3 left out of a bank's busy; a window read forced to write its row back). None has yet a
  test that kills it or a proof that the ports can't see it.
- The bench does not cover counter wrap, hready held low by another slave, or synchronizers that
  resolve one edge late. ret_tag and ret_lane_data carry no reset and are qualified by ret_valid.

The RTL is frozen at commit 75a46e6. Since then an RTL change needs a reason from a report, a review
or a failing test. The outline that the 56% starting utilization gives is frozen with it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/acu.toml --only lock,design,bench,coverage,mutants` (the testbench's
runs, line and branch coverage, and the mutants), the testbench at 4 to 7 banks, the four-state reset
check and its bad input, synthesis, the flow through placement with its checks, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check with
its bad inputs, and the scan shift through the placed netlist with its bad inputs. Other
targets: `make bench` (all testbench runs), `make model` and `make model-faults` (the protocol models,
outside CI; they need the Debian package rumur), `make layout` (the whole layout), `make handoff RUN=NAME` (the hand-off views
of the final database with their manifest, read back as the chip's team will; see `doc/integration.rst`) and
`make signoff` (everything from a clean checkout to GDS, then the sign-off command and the project's own
checks).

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
