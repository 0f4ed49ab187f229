run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01-synth,adbb448,synthesis,-376,-192603,,,,8128,slow corner ideal clocks; only miss an unbuffered mask fan-out; 41243 cells NUM_BANKS 8
r02-place,97f032f,placement,9.1,0,6.1,0,,9309,slow corner ideal clocks placement wires; 63.8% placed; 594 gcell edges over adjusted capacity with free tracks
r03-route,24630e0+6cdb4cb,sign-off,32.9,0,7.1,3,18,7792,make signoff; setup SS hold FF from sign-off; 3 gcell edges over adjusted capacity by one track with free tracks; drc 18 M6.W.2 markers fixed after the run; 54751 placed cells 69.2%
r04-signoff,0312b63,sign-off,47.5,0,7.3,3,0,7813,make signoff; every check but record passes (gatesim and drc failed only on stale pending rows); drop 2.59%; 55130 placed cells 69.3%; SLVT 10.9%
r05-record,81c3c5b,sign-off,see r04,,,,0,,signoff run --record on r04's layout: 28 checks pass; record failed only on its stale pending row (since removed)
r06-signoff,ca87361,sign-off,47.5,0,7.3,3,0,7813,make signoff: SIGNOFF PASS and every own check; layout identical to r04; bench checks read uncommitted testbench edits so not a clean run of one commit
g1-grid-sparse,ca87361+uncommitted,sign-off checks,29.4,0,8.7,5,0,7809,M8 0.40 um over one rail in 20 per net with 444 rail-to-M8 stacks; grid ir slack routing drc pass; electrical fails 6 slew pins at SS (0.362 ns vs 0.32); drop 1.86% VDD 1.85% VSS at clock buffers; 230 first-pass route violations cleared by route repair
g2-grid-every-rail,29b74ad,sign-off checks,33.9,0,8.9,21,0,7794,M8 0.20 um over every rail with 4440 stacks halfway between M9 straps; grid ir slack electrical routing drc pass; drop 1.19% VDD 1.37% VSS at SRAM bank 6; cells 4.8/4.9 mV; 450 first-pass route violations cleared by route repair
g3-grid-other-columns,2311260,sign-off checks,46.8,0,8.6,424,0,7794,M8 0.20 um over every rail with 4989 stacks under the other net's M9 straps; grid ir slack electrical routing drc pass; drop 1.19% VDD 1.37% VSS at SRAM bank 5; cells 3.9 mV; 424 gcell edges over adjusted capacity by one track with free tracks; route first pass clean; rebuilt exactly at 86635bc
r07-record,3b313f7,sign-off,46.8,0,8.6,424,0,7794,make signoff --record from a clean checkout: 28 checks pass with record writing runs/signoff.csv; every own check passes; 54621 placed cells 69.2%; SLVT 12.2%; drop 1.19% VDD 1.37% VSS at SRAM bank 5 (estimate); mutants 28/30 19/20
r08-signoff,73460fe,sign-off,46.8,0,8.6,424,0,7794,closing make signoff from a clean checkout: SIGNOFF PASS (29 checks with record) and every own check; final DEF and views identical to r07; drop 1.19% VDD 1.37% VSS (estimate); SLVT 12.2%; 54621 placed cells
r09-release,73460fe,release,46.8,0,8.6,424,0,7794,signoff run --release on r08 build: SIGNOFF PASS (29 checks; release true; nothing open); figures equal r08
r10-profile-833,r08 build,sign-off database at 833 ps,-63.2,-24943,,,,,release 1.0 layout timed at 833 ps without repair: 1082 of 19570 endpoints fail by stage class (SRAM to B2 446; scan C1 to C2 166; sorter S3 to C1 147)
f1-fast-attempt,45bd39c+318b162 (working tree),sign-off timing,32.6,0,5.6,129,,,attempt 1 at 833 ps: synthesis high effort; SRAM clock from the tree's second level; second router call in place; 54553 placed cells; SLVT 17.7%; limit now the B2 loop; router 0 violations; deck DRC drop and power in r11
r11-record,073b8e6,sign-off,32.6 (acu_fast) 142.6 (acu),0,5.6,129,0,7859,make signoff --record from a clean checkout for both grades: SIGNOFF PASS acu and acu_fast (28 checks each; record written); floorplan check failed only its scan items (six-buffer search limit; passes at 886d60d); drop 1.49/1.76% (acu) 1.66/1.97% (acu_fast); power 107.9/121.2 mW (estimate); 54553 placed cells; SLVT 17.7%; DEF equal to f1
w1-drc-windows,r11 build (073b8e6),sign-off DRC draws,,,,,0,,signoff --only drc with seeds 2 to 18 on r11's final GDS (geometry equal to r12's): every draw passed; 147 of 176 windows checked over 18 draws; the windows over the SRAM columns are almost never drawn
r12-closing,746a7ea,sign-off,32.6 (acu_fast) 142.6 (acu),0,5.6,129,0,7859,closing make signoff from a clean checkout for both grades: SIGNOFF PASS acu and acu_fast (29 checks each; record compared 18 of 18); every project check passed; layout equal to r11's; 7109 s
r13-release-acu,746a7ea,release sign-off,142.6,0,5.6,129,0,7859,signoff run --release on r12's build for acu: SIGNOFF PASS with release true and no check unrun; figures equal r12's
r14-release-acu_fast,746a7ea,release sign-off,32.6,0,5.6,129,0,7859,signoff run --release on r12's build for acu_fast: SIGNOFF PASS with release true and no check unrun; figures equal r12's
s1-spares-derate,d393c76 (working tree),global route,-282.8,,,676,,,spares over the whole cell area; hold margins 15/12; SRAM delays and checks 1.5x late in the flow; SRAM trunk left unused by a name match; stopped in detailed route
s2-trunk,d393c76 (working tree),routed,-14.0,-66,13.4,366,0,,SRAM checks alone 1.5x in the flow; all SRAMs on a trunk from the clock port; GRT -156.0 ps from detoured nets at the band ends; flow's figures after the routed repair
s3-no-spares,d393c76 (working tree),global route,-42.2,-733,,363,,,isolation run: s2 without spares from s2's placement; overflowed no less than s2
s4-spares-west,d393c76 (working tree),sign-off timing,42.0,0,11.6,254,0,,spare grid west of the bank stages; GRT +29.9 ps; 55899 placed cells; SLVT 18.3%; SRAM 1.5x what-if read into B2 -44.2 to -15.2 ps at 833 ps
s5-flow-derate,d393c76 (working tree),routed,-42.3,-166,12.5,497,0,,s4 with SRAM delays 1.5x late from placement on: repair after the tree removed 4082 and inserted 5924 buffers; GRT -147.8 ps; dropped
s6-second-trunk,d393c76 (working tree),global route,-214.6,-14876,,451,,,second trunk buffer at the memory column; SRAM 1.4x from placement on; dropped
s7-second-trunk-checks,d393c76 (working tree),sign-off timing,21.1,0,12.4,254,0,,s6's trunk with SRAM checks alone 1.5x; 57148 placed cells; SLVT 17.5%; what-if read -59.9 to -9.0 ps at 833 ps
s8-routed-derate,d393c76 (working tree),sign-off timing,4.8,0,14.1,254,0,,s7 through the routed repair with SRAM delays 1.5x; what-if read -37.9 to -8.4 ps at 833 ps
s9-port-trunk,d393c76 (working tree),routed,,,,445,1,,trunk buffer at the clock port and a buffer for each SRAM clock pin; routed repair left one violation and the stage failed
s10-kept,d393c76 (working tree),sign-off timing,49.4,0,11.7,254,0,,s4's routed database through the routed repair with SRAM delays 1.5x; 55899 placed cells; SLVT 18.3%; what-if read -34.0 to -16.2 ps at 833 ps; kept
s11-rebuild,801cfad,layout,,,,254,0,,make synth place-check finish handoff-views from committed files: DEF netlist and Liberty byte-identical to s10's; hand-off read-back passed (833 ps margins 56.3 81.1 20.1 18.1 ps); clock report pass (SS skew 28.4 ps)
r15-record,801cfad,sign-off,49.4 (acu_fast) 159.4 (acu),0,11.7,254,0,8001,make signoff --record from a clean checkout: SIGNOFF PASS acu and acu_fast (28 checks each; record written); every project check passed; layout equal to s11's; drop 1.37% acu 1.55% acu_fast at bank 5's SRAM; 6555 s
e1-trial-eco,801cfad (stage) on s11's layout,ECO sign-off,49.4 (833) 159.4 (943),0,11.7,,0,8001,trial metal-only ECO: 1 register 17 spares 43 nets rerouted 0 cells changed; signoff acu_eco SIGNOFF PARTIAL 23 passed none failed (function group and goals left out); acu_eco_943 timing 8 passed; M1-M7 V1-V6 changed
r16-release-fast,801cfad (r15 build),release sign-off,49.4,0,11.7,254,0,8001,signoff run --release for acu_fast on r15's build: SIGNOFF PASS with release true and no check unrun; record compared 18 of 18; acu's not run
h1-hold-isolation,7d00bcf (working tree),global route,,,,327,,,hold margin 10 ps in the flow: 4453 hold buffers against 5785 and overflow 327 against 254; not routed
s12-b2-delay,7d00bcf (working tree),global route,,,,422,,,two BUFx2 RVT after each B2 clock gate (about 42 ps): read into B2 with SRAM 1.5x -37.4 to +0.4 ps at global route; repair spent the delay
s13-b2-delay-sram-late,7d00bcf (working tree),sign-off timing,,,12.7,357,0,,s12 with SRAM delays 1.5x from the clock tree on: what-if read +23.0 to +29.7 ps at global route; sign-off clocks failed on port skew 44.15 ps (bar 41.65); setup figure taken with the SRAM 1.5x by a leaked variable
s14-port-registers,7d00bcf (working tree),global route,,,,1265,,,s13 with B2's scan-port registers moved onto the clock gate output (140 ps early by mistake): hold -173 ps; global route failed; dropped
s15-b2-delay-lvt,7d00bcf (working tree),sign-off timing,,,12.1,382,0,,s13 with two BUFx2 LVT (about 27 ps): 8 of 8 timing checks pass; port skew 33.7 ps; what-if read +27.5 to +44.7 ps in every bank; committed as 4125330 and taken back; setup figure taken with the SRAM 1.5x by a leaked variable
r20-closing-b2-delay,4125330,sign-off (stopped),,,,382,,,make signoff from a clean checkout of 4125330: layout equal to s15's; stopped during acu's sign-off once the trial ECO's hand-off read-back failed (request inputs -8.5 ps at 833 ps); change taken back
e3-trial-eco-b2-delay,4125330 on r20's layout,ECO sign-off,33.7 (833) 143.7 (943),0,12.1,,0,8046,trial ECO on r20: 17 spares 40 nets 0 cells changed; acu_eco SIGNOFF PARTIAL 24 passed none failed (record 14 of 14); acu_eco_943 8 passed; make handoff-check failed: request inputs margin -8.5 ps at 833 ps
e2-trial-eco-release,7d00bcf on r17's layout,ECO sign-off,49.4 (833) 159.4 (943),0,11.7,,0,8001,trial metal-only ECO on release 1.2's final database: repeated e1's stage output; acu_eco SIGNOFF PARTIAL 24 passed none failed (record 14 of 14); acu_eco_943 timing 8 passed; handoff-check passed
r17-closing,7d00bcf,sign-off,49.4 (acu_fast) 159.4 (acu),0,11.7,254,0,8001,make signoff from a clean checkout: SIGNOFF PASS acu and acu_fast (29 checks each; record compared 18 of 18); every project check passed; layout byte-identical to r15's; SRAM what-if repeated: read into B2 -34.0 to -16.2 ps (miss recorded); release 1.2
r18-release-acu,7d00bcf (r17 build),release sign-off,159.4,0,11.7,254,0,8001,signoff run --release for acu: SIGNOFF PASS with release true and no check unrun; record compared 18 of 18
r19-release-acu-fast,7d00bcf (r17 build),release sign-off,49.4,0,11.7,254,0,8001,signoff run --release for acu_fast: SIGNOFF PASS with release true and no check unrun; record compared 18 of 18
p15-clusters-32,0106cfa (flow from r17's netlist),routed ECO stage,13.4 (833 SRAM 1.5x),,12.8,146,0,,BUFx6f leaves 32 within 30 um; delay cells from the tree on; SRAM delays 1.5x late from the tree on; logic 36.89 mW estimate (r17 41.82 on the same scale)
t1-test-layout,0106cfa+spares,sign-off timing acu_fast,33.0,0,8.0,,0,,hold at FF 8.0 ps from scan_in[1]; delay cells used as repair and port buffers (review R40 R41)
t1c-test-layout,8924c43,sign-off timing acu_fast,32.1,0,10.9,,0,7714,delay cells for hold alone; scan_in hold allowance in the routed repair; logic 37.46 mW estimate
r21-record,8924c43,sign-off,142.1 (acu) 32.1 (acu_fast),0,10.9,486,0,7714,make signoff --record from a clean checkout: SIGNOFF PASS acu and acu_fast (28 checks each); logic 36.51/40.64 mW and clock network 6.34/7.07 mW; SRAM what-if +14.0 to +26.2 ps; power table failed its cross-check (spare-flop leaves unattributed; fixed in 1c11607); 55405 placed cells
e4-trial-eco,8924c43 on r21's layout,ECO sign-off,32.1 (833) 142.1 (943),0,10.9,,0,7714,gates-only trial: 17 spares 41 nets; acu_eco SIGNOFF PARTIAL 23 passed none failed (record written); acu_eco_943 8 passed; handoff-check passed
e5-trial-eco-register,8924c43 on r21's layout,ECO sign-off,31.1 (833),0,10.9,,0,7714,register-adding trial on spare_26_flop: 32 spares 63 nets; stage proof EQUIVALENT; acu_eco_register SIGNOFF PARTIAL 23 passed none failed with clock_tree frozen (0 changes); handoff-check passed
r22-release-acu,8924c43 (r21 build),release sign-off,142.1,0,10.9,486,0,7714,signoff run --release for acu: SIGNOFF PASS with release true and no check unrun; record compared 18 of 18
r23-release-acu-fast,8924c43 (r21 build),release sign-off,32.1,0,10.9,486,0,7714,signoff run --release for acu_fast: SIGNOFF PASS with release true and no check unrun; record compared 18 of 18
r24-closing,4b4331c,sign-off,142.1 (acu),0,10.9,486,0,7714,make signoff from a clean checkout: layout byte-identical to r21; acu SIGNOFF PASS record 18 of 18; acu_fast stopped by a full disk (OSError 28) and the later project checks could not write
r24b-closing-rerun,4b4331c (r24 build),sign-off,32.1 (acu_fast),0,10.9,486,0,7714,acu_fast sign-off and every project check run again on r24's build after the disk was cleared: SIGNOFF PASS record 18 of 18; all checks pass; power table logic 36.51/40.64 mW clock 6.34/7.07 mW
vt1-leakage-step,e0c9bbc on r21's repaired database,leakage step,27.6 (833),0,10.8,,,7714,first leakage step: 5895 SLVT cells to LVT; 34 SLVT scan flops swapped through their clock pins; sign-off-SDC hold at FF 10.72 (review R47 R48); bad input first passed then checks rewritten
r25-closing,5780dad,sign-off,,,,,,,make signoff of release 1.3 without the leakage step; stopped during acu's sign-off (all its checks passed so far) when the step was taken in
r26-closing,64de747,sign-off,,,,,,,make signoff with vt1's step; stage 5895 cells; stopped during acu's sign-off once the review found swapped flops
vt2-leakage-step,fd03b21 on r21's repaired database,leakage step,27.6 (833),0,11.0,,,7714,flops and clock-net cells kept; ends under 15 ps keep their hold; 5869 cells to LVT; four bad inputs each stop it
r27-closing,aa33f1c,sign-off,138.6 (acu),0,10.9,486,0,7714,make signoff with vt2's step: acu SIGNOFF PASS record 18 of 18 logic 36.17 mW; stopped in acu_fast's sign-off when r29 started
r28-release-acu,aa33f1c (r27 build),release sign-off,,,,,,,signoff run --release for acu on r27's build; stopped with r27
e9-trial-eco-register,aa33f1c on r27's layout,ECO read-back,,,,,,,register trial: stage passed; hand-off read-back FAIL req_ready -12.54 ps at 833 ps (the step had slowed the ports' paths); e8 gates trial read 3.11 ps; sign-offs stopped
vt3-leakage-step,4e5de34 on r21's repaired database,leakage step,27.6 (833),0,11.0,,,7714,the ports' paths keep their cells too; 5326 cells to LVT; SLVT 3897; leakage at SS 0.467 mW (0.708 before)
r29-closing,b4920e9,sign-off,138.6 (acu) 28.6 (acu_fast),0,10.9,486,0,7714,make signoff from a clean checkout: both grades SIGNOFF PASS record 18 of 18; every project check passed but the leakage step's flop bad input (stale after vt3; mended in 9b77742); exit 2; logic 36.19/40.29 mW clock 6.34/7.07 mW; SLVT 7.0%
r30-release-acu,b4920e9 (r29 build),release sign-off,138.6,0,10.9,486,0,7714,signoff run --release for acu: SIGNOFF PASS with release true and no check unrun; record 18 of 18
e10-trial-eco,b4920e9 on r29's layout,ECO sign-off,28.6 (833),0,10.9,,0,7714,gates-only trial: stage proof EQUIVALENT; acu_eco SIGNOFF PARTIAL 24 passed none failed record 14 of 14; acu_eco_943 8 passed; read-back passed (req_ready 28.66 ps)
e11-trial-eco-register,b4920e9 on r29's layout,ECO sign-off,27.6 (833),0,10.9,,0,7714,register trial on spare_26_flop: stage proof EQUIVALENT; acu_eco_register SIGNOFF PARTIAL 24 passed none failed with clock_tree frozen; record 14 of 14; read-back passed (req_ready 13.77 ps)
r31-release-acu-fast,b4920e9 (r29 build),release sign-off,28.6,0,10.9,486,0,7714,signoff run --release for acu_fast: SIGNOFF PASS with release true and no check unrun; record 18 of 18
r32-layout,f6f2757 with both reset mends,layout,31.9 (acu_fast),0,11.6,289,,7742,layout of the mended RTL from synthesis; signoff --only slack at 833 ps; flow timing -3.47 ps on bank 3's SRAM read into B2
r33-closing,f0a82db,sign-off,141.9 (acu) 31.9 (acu_fast),0,11.6,289,0,7742,make signoff --record from a clean checkout: both grades SIGNOFF PASS and every project check passed; exit 0; logic 36.18/40.27 mW clock 6.48/7.22 mW; SLVT 7.7%; SRAM what-if bank 3 -0.7 ps (listed)
r34-release-acu,f0a82db (r33 build; record 1490c14),release sign-off,141.9,0,11.6,289,0,7742,signoff run --release for acu: SIGNOFF PASS with release true and no check unrun; record 18 of 18
r35-release-acu-fast,f0a82db (r33 build; record 1490c14),release sign-off,31.9,0,11.6,289,0,7742,signoff run --release for acu_fast: SIGNOFF PASS with release true and no check unrun; record 18 of 18
e12-trial-eco,f0a82db on r33's layout,ECO sign-off,30.6 (833),0,11.6,,0,7742,gates-only trial: stage proof EQUIVALENT; read-back passed (req_ready 83.14 ps); acu_eco run whole by mistake: 29 passed incl. function group; record failed on 3 bench figures absent from the trial's record
e13-trial-eco-register,f0a82db on r33's layout,ECO sign-off,18.1 (833),0,11.6,,0,7742,register trial on spare_26_flop: stage proof EQUIVALENT; acu_eco_register SIGNOFF PARTIAL 24 passed none failed with clock_tree frozen; record 14 of 14; read-back passed (req_ready 46.59 ps); acu_eco_943 for e12 8 passed (+140.6 ps)
