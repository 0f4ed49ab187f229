# tool-specific recipes live in tools/; see tools/README.rst
include tools/tools.mk
include tools/layout.mk
include model/murphi/model.mk

SIGNOFF_CONFIG = signoff/acu.toml

.PHONY: ci bench bench-banks checks signoff-function signoff-early

# the test command of the README
ci:
	scripts/ci.sh

bench:
	tb/run.sh all

bench-banks:
	tb/run.sh banks

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j 8

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.odb.def --out build/signoff/early -j 4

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

# layout from the placed design to the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC),
# with the clock report of the final layout and its picture
layout: handoff clock-report route-image
