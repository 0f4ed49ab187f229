# layout through placement: the ORFS flow with laypnr in place of openroad
LAYOUT_NETLIST ?= build/synth/acu.v
LAYOUT_SDC ?= build/synth/acu.sdc
LAYOUT_WORK ?= build/flow
LAYOUT_OUTLINE ?= flow/outline.mk
LAYOUT_CORES ?= 4
LAYOUT_RESULTS = $(abspath $(LAYOUT_WORK))/results/asap7/acu/base
LAYPNR = $(shell command -v laypnr)

# the platform overwrites DONT_USE_CELLS, so it goes on the command line; the flow unsets SDC_FILE after
# synthesis, so the scan swap reads the constraints again under a name of its own; the routed hold repair
# leaves ends that meet its margin as they are (-hold_missed_only)
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  FLOW_SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)/\1="\2"/p' $(LAYOUT_OUTLINE)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  NUM_CORES=$(LAYOUT_CORES) \
  ECO_HOLD_REPAIR_ARGS=-hold_missed_only

# Later stages go on from the saved databases. The netlist copy counts as old, so that placement is not redone.
LAYOUT_STAGE = $(LAYOUT_FLOW) -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: outline place place-check place-check-cases place-image
outline:
	NETLIST=$(LAYOUT_NETLIST) OUTLINE=$(LAYOUT_OUTLINE) openroad -exit flow/outline.tcl

place:
	$(LAYOUT_FLOW) place
	$(LAYOUT_FLOW) 3_place.odb.def

# CI: the placed design against its constraints, legality and supplies, then the placed DEF for the early
# sign-off and the placed netlist for the equivalence check
place-check: place
	ODB=$(LAYOUT_RESULTS)/3_place.odb SDC=$(LAYOUT_SDC) CONSTRAINTS_LOG=$(LAYOUT_RESULTS)/3_place_constraints.log \
	  $(LAYPNR) -exit scripts/check_placed.tcl > $(LAYOUT_RESULTS)/3_place_check.log 2>&1 \
	  || { tail -20 $(LAYOUT_RESULTS)/3_place_check.log; exit 1; }
	grep -q '^placed design checked' $(LAYOUT_RESULTS)/3_place_check.log
	ODB=$(LAYOUT_RESULTS)/3_place.odb NETLIST=$(LAYOUT_RESULTS)/3_place.v \
	  $(LAYPNR) -exit flow/write_netlist.tcl > $(LAYOUT_RESULTS)/3_place_netlist.log 2>&1
	@echo "placed DEF $(LAYOUT_RESULTS)/3_place.odb.def, netlist $(LAYOUT_RESULTS)/3_place.v"

# the placed check's bad inputs: a spare flop without its clock, which no register may lack, and one on the
# fabric clock
place-check-cases:
	mkdir -p build/cases
	ODB=$(LAYOUT_RESULTS)/3_place.odb BAD_ODB=$(abspath build/cases/unclocked_flop.odb) \
	  $(LAYPNR) -exit tests/cases/unclocked_flop.tcl > build/cases/unclocked_flop_make.log 2>&1
	! ODB=$(abspath build/cases/unclocked_flop.odb) SDC=$(LAYOUT_SDC) CONSTRAINTS_LOG=$(abspath build/cases/unclocked_flop_constraints.log) \
	  $(LAYPNR) -exit scripts/check_placed.tcl > build/cases/unclocked_flop.log 2>&1
	grep 'constraints: .* warnings' build/cases/unclocked_flop.log
	grep 'There is 1 unclocked register/latch pin' build/cases/unclocked_flop_constraints.log
	ODB=$(LAYOUT_RESULTS)/3_place.odb BAD_ODB=$(abspath build/cases/spare_flop_on_hclk.odb) \
	  $(LAYPNR) -exit tests/cases/spare_flop_on_hclk.tcl > build/cases/spare_flop_on_hclk_make.log 2>&1
	! ODB=$(abspath build/cases/spare_flop_on_hclk.odb) SDC=$(LAYOUT_SDC) CONSTRAINTS_LOG=$(abspath build/cases/spare_flop_on_hclk_constraints.log) \
	  $(LAYPNR) -exit scripts/check_placed.tcl > build/cases/spare_flop_on_hclk.log 2>&1
	grep 'spare flop spare_1_flop is not on the net of clk_core' build/cases/spare_flop_on_hclk.log

place-image:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_RESULTS)/3_place.odb.def IMAGE=$(LAYOUT_RESULTS)/3_place.png \
	  openroad -exit flow/image.tcl

.PHONY: cts grt route eco vt-recover vt-recover-cases finish handoff-views handoff clock-report clock-report-cts clock-report-cases route-image \
  timing-classes
cts:
	$(LAYOUT_STAGE) cts

grt:
	$(LAYOUT_STAGE) grt

route:
	$(LAYOUT_STAGE) route

# The ECO stage takes the routed database into a variant of its own, from which the final views come. The
# flow's run target keeps no exit status, so each step is judged by the database that it leaves.
LAYOUT_ECO = $(abspath $(LAYOUT_WORK))/results/asap7/acu/eco
LAYOUT_ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco

eco: route
	mkdir -p $(LAYOUT_ECO)
	rm -f $(LAYOUT_ECO)/5_route.odb
	cp $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_ECO)/5_3_fillcell.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_ECO)/5_route.sdc
	$(LAYOUT_ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(LAYOUT_ECO)/5_route.odb
	grep -q '^eco: 0 violations after the repair' $(abspath $(LAYOUT_WORK))/logs/asap7/acu/eco/5_4_eco.log
	mv $(LAYOUT_ECO)/5_route.odb $(LAYOUT_ECO)/5_4_eco.odb
	$(MAKE) vt-recover

# leakage recovery on the repaired database (flow/vt_recover.tcl), from 5_4_eco.odb to 5_route.odb
vt-recover:
	rm -f $(LAYOUT_ECO)/5_route.odb
	$(LAYOUT_ECO_FLOW) run RUN_SCRIPT=flow/vt_recover.tcl RUN_LOG_NAME_STEM=5_5_vt
	test -s $(LAYOUT_ECO)/5_route.odb
	grep -q '^vt: [0-9]* cells to LVT' $(abspath $(LAYOUT_WORK))/logs/asap7/acu/eco/5_5_vt.log

# the recovery's bad inputs, each in a variant of its own so that the release's database is never written: swaps
# that cost a path its margin kept, RVT twins, flops and clock cells swapped, hold losses left, the ports' cells
# swapped, and a transition limit that most nets miss. Each must stop the stage on its own check without writing
# a database.
VT_CASES = vt_recover_no_take_back vt_recover_rvt_twin vt_recover_flops vt_recover_no_hold_take_back vt_recover_port_cells \
  vt_recover_slew_limit
vt-recover-cases:
	mkdir -p build/cases
	for case in $(VT_CASES); do \
	  results=$(abspath $(LAYOUT_WORK))/results/asap7/acu/$$case; \
	  rm -rf $$results && mkdir -p $$results; \
	  cp $(LAYOUT_ECO)/5_4_eco.odb $(LAYOUT_ECO)/5_route.sdc $(LAYOUT_ECO)/5_4_eco.spef $$results/; \
	  sed -f tests/cases/$$case.sed flow/vt_recover.tcl > build/cases/$$case.tcl; \
	  ! cmp -s flow/vt_recover.tcl build/cases/$$case.tcl || exit 1; \
	  ! $(LAYOUT_FLOW) FLOW_VARIANT=$$case run RUN_SCRIPT=$(abspath build/cases/$$case.tcl) RUN_LOG_NAME_STEM=5_5_vt \
	    > build/cases/$$case.log 2>&1 || exit 1; \
	  grep -m 1 '^vt: FAIL' $(abspath $(LAYOUT_WORK))/logs/asap7/acu/$$case/5_5_vt.log || exit 1; \
	  test ! -e $$results/5_route.odb || exit 1; \
	done

finish: eco
	rm -f $(LAYOUT_ECO)/6_final.def $(LAYOUT_ECO)/6_final.gds
	$(LAYOUT_ECO_FLOW) do-finish
	$(LAYOUT_ECO_FLOW) do-gds
	test -s $(LAYOUT_ECO)/6_final.def -a -s $(LAYOUT_ECO)/6_final.gds

# Hand-off views from the final database alone. One layout serves both speed grades, so one set of views
# serves both, with the functional constraints written once for each grade's core period. Each Liberty view is written in a session with one corner and
# from constraints without the outside driver, which would be counted into every arc. The shift views leave
# scan_en free, so that they carry its checks. make handoff then reads the views back.
LAYOUT_HANDOFF = $(LAYOUT_WORK)/handoff
HANDOFF_WORK = $(LAYOUT_ECO)/views
RUN ?= unnamed
VIEWS = ODB=$(LAYOUT_ECO)/6_final.odb SPEF=$(LAYOUT_ECO)/6_final.spef OUT=$(abspath $(LAYOUT_HANDOFF)) SCAN_EN_FREE=0 \
  $(LAYPNR) -threads 2 -exit flow/views.tcl

handoff-views:
	rm -rf $(LAYOUT_HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(LAYOUT_HANDOFF)/slice $(HANDOFF_WORK)
	cp $(LAYOUT_ECO)/6_final.gds $(LAYOUT_HANDOFF)/acu.gds
	cp $(LAYOUT_ECO)/6_final.def $(LAYOUT_HANDOFF)/acu.def
	cp $(LAYOUT_ECO)/6_final.v $(LAYOUT_HANDOFF)/acu.v
	cp $(LAYOUT_ECO)/6_final.spef $(LAYOUT_HANDOFF)/acu_ss.spef
	cp $(LAYOUT_ECO)/6_final.spef $(LAYOUT_HANDOFF)/acu_ff.spef
	cp flow/slice.tcl flow/queries.tcl $(LAYOUT_HANDOFF)/slice/
	ODB=$(LAYOUT_ECO)/6_final.odb OUT=$(abspath $(LAYOUT_HANDOFF)) $(LAYPNR) -threads 2 -exit flow/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	for grade in acu:943 acu_fast:833; do \
	  name=$${grade%:*}; \
	  MODE=func CORNERS="slow fast" SDC=constraints/acu_func.sdc SDC_NAME=$${name}_func.sdc CORE_PERIOD=$${grade#*:} \
	    $(VIEWS) > $(HANDOFF_WORK)/$${name}_func_sdc.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$${name}_func_sdc.log; exit 1; }; \
	done
	MODE=shift CORNERS="slow fast" SDC=constraints/acu_shift.sdc SDC_NAME=acu_shift.sdc $(VIEWS) \
	  > $(HANDOFF_WORK)/shift_sdc.log 2>&1 || { tail -5 $(HANDOFF_WORK)/shift_sdc.log; exit 1; }
	grep -v '^set_driving_cell' constraints/acu_func.sdc > $(HANDOFF_WORK)/func.sdc
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 1 \[get_ports scan_en\]' constraints/acu_shift.sdc \
	  > $(HANDOFF_WORK)/shift.sdc
	! grep -q 'set_case_analysis 1' $(HANDOFF_WORK)/shift.sdc
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNERS=$$corner SDC=$(HANDOFF_WORK)/$$mode.sdc $(VIEWS) > $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	scripts/handoff_manifest.sh $(LAYOUT_HANDOFF) $(RUN)

handoff: handoff-views
	$(MAKE) handoff-check LAYOUT_WORK=$(LAYOUT_WORK)

# insertion delay and skew at each corner, on the tree's estimate and on the final extraction
CLOCK_REPORT = $(LAYPNR) -exit scripts/clock_report.tcl

clock-report-cts:
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(LAYOUT_RESULTS)/4_cts.odb SDC=$(LAYOUT_SDC) \
	    $(CLOCK_REPORT) > $(LAYOUT_RESULTS)/4_clock_$$corner.log 2>&1 || exit 1; \
	  grep -v '^read ' $(LAYOUT_RESULTS)/4_clock_$$corner.log | grep -v 'generated-by' | grep -E '^(clk|hclk|clock|FAIL)'; \
	done

clock-report:
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(LAYOUT_ECO)/6_final.odb SPEF=$(LAYOUT_ECO)/6_final.spef SDC=$(LAYOUT_SDC) \
	    $(CLOCK_REPORT) > $(LAYOUT_ECO)/6_clock_$$corner.log 2>&1 || { grep '^FAIL' $(LAYOUT_ECO)/6_clock_$$corner.log; exit 1; }; \
	  grep -E '^(clk|hclk|clock)' $(LAYOUT_ECO)/6_clock_$$corner.log; \
	done

# the report's own bad input: a bar that no tree meets
clock-report-cases:
	mkdir -p build/cases
	! CORNER=slow ODB=$(LAYOUT_RESULTS)/4_cts.odb SDC=$(LAYOUT_SDC) \
	  $(LAYPNR) -exit tests/cases/clock_bar_tight.tcl > build/cases/clock_bar_tight.log 2>&1
	grep -m 3 '^FAIL' build/cases/clock_bar_tight.log

route-image:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_ECO)/6_final.def IMAGE=$(LAYOUT_WORK)/layout.png IMAGE_HEIGHT=600 \
	  openroad -exit flow/image.tcl

# setup endpoints by pipeline stage on a saved stage of the flow, CLASS_STAGE 3_place (ideal clocks) or
# 5_1_grt (global routes), counting those under THRESHOLD ps
CLASS_STAGE ?= 5_1_grt
THRESHOLD ?= 0

timing-classes:
	ODB=$(LAYOUT_RESULTS)/$(CLASS_STAGE).odb SDC=constraints/acu_func.sdc THRESHOLD=$(THRESHOLD) \
	  $(if $(filter 3_place,$(CLASS_STAGE)),CLOCKS=ideal,GLOBAL_ROUTED=1) \
	  $(LAYPNR) -threads 4 -exit scripts/timing_classes.tcl | sed -n '/^timing classes/,$$p'
