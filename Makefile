# tool-specific recipes live in tools/; see tools/README.rst
include tools/tools.mk
include tools/layout.mk
include tools/eco.mk
include model/murphi/model.mk

SIGNOFF_CONFIG = signoff/acu.toml

# One netlist and one layout serve both speed grades, so synthesis and layout close at the faster one. The
# functional constraints read the core period in ps from here, and each grade's sign-off sets its own.
export CORE_PERIOD ?= 833

# The layout alone takes the SRAM's timing late (flow/config.mk); every other timing here is sign-off's own.
unexport SRAM_CHECK_DERATE

.PHONY: ci bench bench-banks hresetn-count hresetn-count-cases checks signoff-function signoff-function-fast signoff-early signoff power-table power-table-cases leakage leakage-cases worst-paths sram-whatif sram-whatif-cases timing-classes-signoff handoff-check handoff-cases \
  floorplan-image bands-image spares-image drc-windows drc-windows-cases

# the test command of the README
ci:
	scripts/ci.sh

bench:
	tb/run.sh all

bench-banks:
	tb/run.sh banks

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function -j 10

# the testbench at the 1.2 GHz grade's period; coverage and mutants run at the 1.06 GHz grade's above
signoff-function-fast:
	signoff run signoff/acu_fast.toml --only lock,design,bench --out build/signoff/function_fast -j 4

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.odb.def --out build/signoff/early -j 4
	signoff run signoff/acu_fast.toml --early $(LAYOUT_RESULTS)/3_place.odb.def --out build/signoff/early_fast -j 4

# the placed netlist of the CI flow against the RTL
equivalence-placed:
	$(MAKE) equivalence EQUIV_NETLIST=$(LAYOUT_RESULTS)/3_place.v EQUIV_SCAN=1 EQUIV_DIR=build/equivalence/placed

# floorplan and scan targets on the placed design, and the check's own bad inputs
FLOORPLAN_CHECK = openroad -exit scripts/check_floorplan.tcl

check-floorplan:
	DEF=$(LAYOUT_RESULTS)/3_place.odb.def CONFIG=flow/config.mk OUTLINE=$(LAYOUT_OUTLINE) $(FLOORPLAN_CHECK)

check-floorplan-cases:
	mkdir -p build/cases
	! DEF=$(LAYOUT_RESULTS)/3_place.odb.def CONFIG=tests/cases/config_signals_on_m9.mk \
	  OUTLINE=tests/cases/outline_square.mk $(FLOORPLAN_CHECK) > build/cases/settings.log 2>&1
	grep '^FAIL' build/cases/settings.log
	DEF=$(LAYOUT_RESULTS)/3_place.odb.def BAD_DEF=build/cases/out_of_band.def \
	  openroad -exit tests/cases/sliced_flop_out_of_band.tcl > build/cases/out_of_band_make.log 2>&1
	! DEF=build/cases/out_of_band.def CONFIG=flow/config.mk OUTLINE=$(LAYOUT_OUTLINE) \
	  $(FLOORPLAN_CHECK) > build/cases/out_of_band.log 2>&1
	grep '^FAIL' build/cases/out_of_band.log
	DEF=$(LAYOUT_RESULTS)/3_place.odb.def BAD_DEF=build/cases/slvt_over_share.def \
	  openroad -exit tests/cases/slvt_over_share.tcl > build/cases/slvt_over_share_make.log 2>&1
	! DEF=build/cases/slvt_over_share.def CONFIG=flow/config.mk OUTLINE=$(LAYOUT_OUTLINE) \
	  $(FLOORPLAN_CHECK) > build/cases/slvt_over_share.log 2>&1
	grep '^FAIL slvt_share' build/cases/slvt_over_share.log

# layout from the placed design to the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC),
# with the clock report of the final layout and its picture
layout: handoff clock-report route-image

# Sign-off rebuilds the layout from synthesis to GDS, ECO included, and its hand-off views, then runs the
# sign-off command for each speed grade, the floorplan check on the final DEF, the read-back of the views, the
# leakage recovery's bad input, the clock report at each corner, each grade's worst paths, the power table and
# the leakage at SS and TT with its bad input, the four-state reset check and the scan shift through
# the final netlist. The checks all run, and the target fails if any of them failed. It then repeats the SRAM
# what-if at 833 ps and prints its table: a what-if, not a sign-off check, so a table whose read misses is
# printed and recorded as a miss, while a what-if that cannot make its table fails the target.
SIGNOFF_OUT = build/signoff/acu
FAST_SIGNOFF_OUT = build/signoff/acu_fast
# --record renews runs/signoff.csv from the run's figures
SIGNOFF_FLAGS ?=
FINAL_DEF = $(LAYOUT_HANDOFF)/acu.def

signoff:
	rm -rf $(addprefix $(LAYOUT_WORK)/,results logs reports objects handoff)
	$(MAKE) synth
	$(MAKE) place-check
	$(MAKE) finish
	$(MAKE) handoff-views route-image
	status=0; \
	signoff run signoff/acu.toml --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/acu_fast.toml --out $(FAST_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	DEF=$(FINAL_DEF) CONFIG=flow/config.mk OUTLINE=$(LAYOUT_OUTLINE) $(FLOORPLAN_CHECK) \
	  > $(LAYOUT_WORK)/final_floorplan_check.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|floorplan)' $(LAYOUT_WORK)/final_floorplan_check.log; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) vt-recover-cases || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) worst-paths GRADE=acu_fast || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) hresetn-count || status=1; \
	$(MAKE) power-table || status=1; \
	$(MAKE) power-table GRADE=acu_fast || status=1; \
	$(MAKE) leakage || status=1; \
	$(MAKE) leakage-cases || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(LAYOUT_HANDOFF)/acu.v || status=1; \
	$(MAKE) sram-whatif || grep -q '^sram what-if: FAIL [0-9]* figures below 0' build/signoff/sram_whatif_acu_fast.txt \
	  || { echo "sram what-if: FAIL, no complete table"; status=1; }; \
	exit $$status

# the logic's leakage by threshold voltage at the slow, hot corner and at the typical one, from the final
# netlist and the kit's Liberty (OpenSTA's sta); the SRAMs, typical only, are left out
LEAKAGE_NETLIST ?= $(FINAL_NETLIST)
FINAL_NETLIST = $(LAYOUT_HANDOFF)/acu.v
leakage:
	mkdir -p build/signoff
	for corner in SS TT; do \
	  NETLIST=$(LEAKAGE_NETLIST) CORNER=$$corner sta -no_splash -exit scripts/leakage.tcl \
	    > build/signoff/leakage_$$corner.log 2>&1 || { tail -3 build/signoff/leakage_$$corner.log; exit 1; }; \
	  grep '^leakage' build/signoff/leakage_$$corner.log; \
	done

# its bad input: a cell that no library gives must stop it
leakage-cases:
	mkdir -p build/cases
	sed -f tests/cases/leakage_unknown_cell.sed $(LEAKAGE_NETLIST) > build/cases/leakage_unknown_cell.v
	! cmp -s $(LEAKAGE_NETLIST) build/cases/leakage_unknown_cell.v
	! NETLIST=build/cases/leakage_unknown_cell.v CORNER=SS sta -no_splash -exit scripts/leakage.tcl \
	  > build/cases/leakage_unknown_cell.log 2>&1
	grep 'leakage: no library gives NOSUCHCELL' build/cases/leakage_unknown_cell.log

# a grade's power by unit and cell class from its sign-off run, its sums held to the run's report
POWER_RUNS ?= build/signoff
POWER_TABLE = build/signoff/power_$(GRADE).txt

power-table:
	mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py $(POWER_RUNS)/$(GRADE) signoff/$(GRADE).toml $(POWER_TABLE)

# the power table's bad inputs, one fault each on a small run that passes
power-table-cases:
	tests/cases/power_table.sh build/cases/power_table

# a grade's worst paths for its record: five setup at SS and five hold at FF in functional mode, the worst
# of each in shift mode, one timing session each
GRADE ?= acu
GRADE_PERIOD = $(if $(filter acu_fast,$(GRADE)),833,943)
GRADE_OUT = build/signoff/$(GRADE)
WORST_PATHS = build/signoff/worst_paths_$(GRADE)

worst-paths:
	mkdir -p $(WORST_PATHS)
	export SIGNOFF_OUT=$(GRADE_OUT) CORE_PERIOD=$(GRADE_PERIOD); \
	MODE=func CORNER=SS SIDE=max COUNT=5 SDC=constraints/acu_func.sdc \
	  openroad -exit scripts/worst_paths.tcl > $(WORST_PATHS)/func_setup.log 2>&1 & \
	MODE=func CORNER=FF SIDE=min COUNT=5 SDC=constraints/acu_func.sdc \
	  openroad -exit scripts/worst_paths.tcl > $(WORST_PATHS)/func_hold.log 2>&1 & \
	MODE=shift CORNER=SS SIDE=max COUNT=1 SDC=constraints/acu_shift.sdc \
	  openroad -exit scripts/worst_paths.tcl > $(WORST_PATHS)/shift_setup.log 2>&1 & \
	MODE=shift CORNER=FF SIDE=min COUNT=1 SDC=constraints/acu_shift.sdc \
	  openroad -exit scripts/worst_paths.tcl > $(WORST_PATHS)/shift_hold.log 2>&1 & \
	wait
	for part in func_setup func_hold shift_setup shift_hold; do \
	  grep -q '^cell .* slack' $(WORST_PATHS)/$$part.log || { echo "FAIL worst paths $$part"; tail -5 $(WORST_PATHS)/$$part.log; exit 1; }; \
	  sed -n '/worst endpoints$$/,$$p' $(WORST_PATHS)/$$part.log; echo; \
	done > $(WORST_PATHS).txt
	echo "$(GRADE), clk_core $(GRADE_PERIOD) ps"
	cat $(WORST_PATHS).txt

# the banks' SRAM paths of a grade's sign-off run with the SRAM's delays and checks 1.5 times late at SS, one
# timing session per corner, and the what-if's bad inputs: the SRAM's Liberty file left out of the run's list,
# and a period that no bank's read meets
SRAM_WHATIF ?= build/signoff/sram_whatif_$(GRADE)
SRAM_WHATIF_CASES ?= build/cases/sram_whatif
sram-whatif sram-whatif-cases: GRADE = acu_fast
sram-whatif sram-whatif-cases: SIGNOFF_OUT = $(GRADE_OUT)

sram-whatif:
	mkdir -p $(SRAM_WHATIF)
	rm -f $(SRAM_WHATIF)/SS.dict $(SRAM_WHATIF)/FF.dict
	export SIGNOFF_OUT=$(SIGNOFF_OUT) CORE_PERIOD=$(GRADE_PERIOD) SDC=constraints/acu_func.sdc RESULTS=$(SRAM_WHATIF); \
	CORNER=SS openroad -threads 4 -exit scripts/sram_whatif.tcl > $(SRAM_WHATIF)/SS.log 2>&1 & \
	CORNER=FF openroad -threads 4 -exit scripts/sram_whatif.tcl > $(SRAM_WHATIF)/FF.log 2>&1 & \
	wait
	grep -h '^FAIL' $(SRAM_WHATIF)/SS.log $(SRAM_WHATIF)/FF.log || true
	SIGNOFF_OUT=$(SIGNOFF_OUT) CORE_PERIOD=$(GRADE_PERIOD) RESULTS=$(SRAM_WHATIF) \
	  openroad -threads 4 -exit scripts/sram_whatif.tcl > $(SRAM_WHATIF)/table.log 2>&1; status=$$?; \
	sed -n '/^sign-off run/,$$p' $(SRAM_WHATIF)/table.log > $(SRAM_WHATIF).txt; \
	grep -q '^sram what-if: ' $(SRAM_WHATIF).txt || { echo "sram what-if: FAIL, no table"; exit 1; }; \
	echo "$(GRADE), clk_core $(GRADE_PERIOD) ps"; cat $(SRAM_WHATIF).txt; exit $$status

sram-whatif-cases:
	rm -rf $(SRAM_WHATIF_CASES)
	mkdir -p $(SRAM_WHATIF_CASES)/no_view/timing/func/SS
	ln -s $(abspath $(SIGNOFF_OUT))/layout $(abspath $(SIGNOFF_OUT))/parasitics $(SRAM_WHATIF_CASES)/no_view/
	sed -f tests/cases/sram_whatif_no_view.sed $(SIGNOFF_OUT)/timing/func/SS/sta.tcl \
	  > $(SRAM_WHATIF_CASES)/no_view/timing/func/SS/sta.tcl
	! cmp -s $(SIGNOFF_OUT)/timing/func/SS/sta.tcl $(SRAM_WHATIF_CASES)/no_view/timing/func/SS/sta.tcl
	! SIGNOFF_OUT=$(SRAM_WHATIF_CASES)/no_view CORE_PERIOD=$(GRADE_PERIOD) SDC=constraints/acu_func.sdc \
	  RESULTS=$(SRAM_WHATIF_CASES)/no_view CORNER=SS openroad -threads 4 -exit scripts/sram_whatif.tcl \
	  > $(SRAM_WHATIF_CASES)/no_view.log 2>&1
	grep '^FAIL sram_whatif: no Liberty cell' $(SRAM_WHATIF_CASES)/no_view.log
	export SIGNOFF_OUT=$(SIGNOFF_OUT) SDC=constraints/acu_func.sdc RESULTS=$(SRAM_WHATIF_CASES)/tight; \
	CORNER=SS openroad -threads 4 -exit tests/cases/sram_whatif_tight_period.tcl > $(SRAM_WHATIF_CASES)/tight_SS.log 2>&1 & \
	CORNER=FF openroad -threads 4 -exit tests/cases/sram_whatif_tight_period.tcl > $(SRAM_WHATIF_CASES)/tight_FF.log 2>&1 & \
	wait
	! SIGNOFF_OUT=$(SIGNOFF_OUT) RESULTS=$(SRAM_WHATIF_CASES)/tight \
	  openroad -threads 4 -exit tests/cases/sram_whatif_tight_period.tcl > $(SRAM_WHATIF_CASES)/tight.log 2>&1
	grep '^FAIL sram_whatif: bank .* read_b2' $(SRAM_WHATIF_CASES)/tight.log
	grep '^sram what-if: FAIL' $(SRAM_WHATIF_CASES)/tight.log

# a grade's setup endpoints by pipeline stage on its sign-off database, counting those under THRESHOLD ps
timing-classes-signoff:
	SIGNOFF_OUT=$(GRADE_OUT) CORE_PERIOD=$(GRADE_PERIOD) THRESHOLD=$(THRESHOLD) SDC=constraints/acu_func.sdc \
	  openroad -threads 4 -exit scripts/timing_classes.tcl | sed -n '/^timing classes/,$$p'

# the hand-off views read back as the chip's team reads them, and the read-back's own bad inputs: a pin moved
# to the east edge of the abstract, a request input's checks taken out of the functional SS view, and a clock
# table beside that view whose clk_core reference lies 150 ps beyond the view's tree
handoff-check:
	scripts/check_handoff.sh $(LAYOUT_HANDOFF) $(HANDOFF_WORK)/check

HANDOFF_CASES = build/cases/handoff

handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)/pin_east $(HANDOFF_CASES)/arc_removed $(HANDOFF_CASES)/clock_late
	cp -rs $(abspath $(LAYOUT_HANDOFF))/. $(HANDOFF_CASES)/pin_east/
	cp -rs $(abspath $(LAYOUT_HANDOFF))/. $(HANDOFF_CASES)/arc_removed/
	cp -rs $(abspath $(LAYOUT_HANDOFF))/. $(HANDOFF_CASES)/clock_late/
	rm $(HANDOFF_CASES)/pin_east/acu.lef $(HANDOFF_CASES)/arc_removed/acu_func_ss.lib
	sed -f tests/cases/handoff_pin_east.sed $(LAYOUT_HANDOFF)/acu.lef > $(HANDOFF_CASES)/pin_east/acu.lef
	! cmp -s $(LAYOUT_HANDOFF)/acu.lef $(HANDOFF_CASES)/pin_east/acu.lef
	tclsh tests/cases/handoff_arc_removed.tcl $(LAYOUT_HANDOFF)/acu_func_ss.lib $(HANDOFF_CASES)/arc_removed/acu_func_ss.lib
	! scripts/check_handoff.sh $(HANDOFF_CASES)/pin_east $(HANDOFF_CASES)/pin_east_check > $(HANDOFF_CASES)/pin_east.log 2>&1
	grep -E '^FAIL layout (pin_sides|pin_order_west|gds_pins)' $(HANDOFF_CASES)/pin_east.log
	! scripts/check_handoff.sh $(HANDOFF_CASES)/arc_removed $(HANDOFF_CASES)/arc_removed_check > $(HANDOFF_CASES)/arc_removed.log 2>&1
	grep '^FAIL func_ss input_checks' $(HANDOFF_CASES)/arc_removed.log
	rm $(HANDOFF_CASES)/clock_late/acu_func_ss_clocks.txt
	sed -f tests/cases/handoff_clock_late.sed $(LAYOUT_HANDOFF)/acu_func_ss_clocks.txt \
	  > $(HANDOFF_CASES)/clock_late/acu_func_ss_clocks.txt
	! cmp -s $(LAYOUT_HANDOFF)/acu_func_ss_clocks.txt $(HANDOFF_CASES)/clock_late/acu_func_ss_clocks.txt
	! scripts/check_handoff.sh $(HANDOFF_CASES)/clock_late $(HANDOFF_CASES)/clock_late_check > $(HANDOFF_CASES)/clock_late.log 2>&1
	grep '^FAIL func_ss reference_clk_core' $(HANDOFF_CASES)/clock_late.log
	grep '^FAIL func_ss margin_request_inputs' $(HANDOFF_CASES)/clock_late.log

# pictures for the documents from the final DEF: the floorplan with the sliced flops coloured by band, and the
# south bands with their stage columns
FLOORPLAN_IMAGE = QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) openroad -exit scripts/floorplan_image.tcl

floorplan-image:
	mkdir -p $(HANDOFF_WORK)
	rm -f doc/floorplan.png
	VIEW=floorplan IMAGE=doc/floorplan.png IMAGE_HEIGHT=600 $(FLOORPLAN_IMAGE) > $(HANDOFF_WORK)/floorplan_image.log 2>&1
	test -s doc/floorplan.png

spares-image:
	mkdir -p $(HANDOFF_WORK)
	rm -f doc/spares.png
	VIEW=spares IMAGE=doc/spares.png IMAGE_HEIGHT=600 $(FLOORPLAN_IMAGE) > $(HANDOFF_WORK)/spares_image.log 2>&1
	test -s doc/spares.png

bands-image:
	mkdir -p $(HANDOFF_WORK)
	rm -f doc/bands.png
	VIEW=bands IMAGE=doc/bands.png IMAGE_WIDTH=1400 $(FLOORPLAN_IMAGE) > $(HANDOFF_WORK)/bands_image.log 2>&1
	test -s doc/bands.png

# the distinct die windows that sign-off DRC runs of one GDS checked between them (DRC_DIRS: their drc folders),
# and the count's bad inputs: a folder without clips and a clip that holds only the die's boundary
DRC_DIRS ?= $(SIGNOFF_OUT)/drc

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIRS)

drc-windows-cases:
	rm -rf build/cases/drc_windows
	mkdir -p build/cases/drc_windows/none build/cases/drc_windows/blank
	$(PYTHON_EXE) tests/cases/drc_window_blank.py build/cases/drc_windows/blank/window0.gds
	! $(PYTHON_EXE) scripts/drc_windows.py build/cases/drc_windows/none > build/cases/drc_windows/none.log 2>&1
	grep '^FAIL .*no window clip' build/cases/drc_windows/none.log
	! $(PYTHON_EXE) scripts/drc_windows.py build/cases/drc_windows/blank > build/cases/drc_windows/blank.log 2>&1
	grep '^FAIL .*window is unknown' build/cases/drc_windows/blank.log

# four-state reset check and its bad input
xcheck:
	tools/xcheck.sh

xcheck-cases:
	! tools/xcheck.sh tests/cases/xcheck_enable_no_reset.patch

# event counters across hresetn in traffic, and the fault that keeps COUNT_ENABLE through it
hresetn-count:
	tools/hresetn_count.sh

hresetn-count-cases:
	tools/hresetn_count.sh tests/cases/count_enable_kept_on_hresetn.patch > build/hresetn_count_case.log 2>&1; \
	  status=$$?; cat build/hresetn_count_case.log; \
	  [ $$status -ne 0 ] && grep -q "ERROR.*ROW_UPDATES rose by" build/hresetn_count_case.log

# scan shift through every chain of a layout netlist, and its bad inputs
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v

scan-shift:
	SCAN_SIM_DIR=build/scan_sim/check tools/scan_shift.sh $(SCAN_NETLIST)

scan-shift-cases:
	! SCAN_SIM_DIR=build/scan_sim/cut tools/scan_shift.sh $(SCAN_NETLIST) tests/cases/scan_chain_cut.sed
	! SCAN_SIM_DIR=build/scan_sim/inverted tools/scan_shift.sh $(SCAN_NETLIST) tests/cases/scan_out_inverted.sed
