# layout through placement: the ORFS flow with laypnr in place of openroad
LAYOUT_NETLIST ?= build/synth/acu.v
LAYOUT_SDC ?= build/synth/acu.sdc
LAYOUT_WORK ?= build/flow
LAYOUT_OUTLINE ?= flow/outline.mk
LAYOUT_RESULTS = $(abspath $(LAYOUT_WORK))/results/asap7/acu/base
LAYPNR = $(shell command -v laypnr)

# the platform overwrites DONT_USE_CELLS, so it goes on the command line; the flow unsets SDC_FILE after
# synthesis, so the scan swap reads the constraints again under a name of its own
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  FLOW_SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)/\1="\2"/p' $(LAYOUT_OUTLINE)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  NUM_CORES=4

.PHONY: outline place place-check place-image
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

place-image:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_RESULTS)/3_place.odb.def IMAGE=$(LAYOUT_RESULTS)/3_place.png \
	  openroad -exit flow/image.tcl
