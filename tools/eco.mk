# metal-only functional ECO on a released layout from an RTL patch: gatesyn synthesizes the patched copy,
# eqcheck names the changed registers, gatesyn maps their cones onto the spare kinds, laypnr wires the spares
ECO_PATCH ?= tests/cases/eco_trial.patch
ECO_START ?= build/flow/results/asap7/acu/eco
ECO_START_SYNTH ?= build/synth/acu.v
ECO_WORK ?= build/eco_metal
ECO_THREADS ?= 8

ECO_RTL_FILES = $(addprefix $(ECO_WORK)/,$(RTL_FILES))
ECO_RELEASE = $(ECO_WORK)/release
ECO_RESULTS = $(abspath $(ECO_WORK))/flow/results/asap7/acu/eco_metal
ECO_SPARE_LIBS = $(foreach group,SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
  AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group))
ECO_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R \
  OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R

.PHONY: eco-metal eco-metal-finish eco-metal-views eco-metal-cases eco-register eco-register-views

eco-metal:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/changed/in $(ECO_WORK)/cone $(ECO_WORK)/layout $(ECO_RESULTS) $(ECO_RELEASE)

# The release is copied first, so that every step and the sign-off's [frozen] start read one and the same.
	cp $(addprefix $(ECO_START)/6_final.,odb def gds sdc) $(ECO_RELEASE)/
	cp $(ECO_START_SYNTH) $(ECO_RELEASE)/acu.v
	cp -r rtl $(ECO_WORK)/rtl
	patch -d $(ECO_WORK) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's#"rtl/#"$(ECO_WORK)/rtl/#' design_fast.json > $(ECO_WORK)/design.json
	sed 's#"rtl/#"$(ECO_WORK)/rtl/#' design.json > $(ECO_WORK)/design_943.json
	$(MAKE) synth SYNTH_DIR=$(ECO_WORK)/synth RTL_FILES="$(ECO_RTL_FILES)"

# Registers are paired by name, so each point that differs is a register whose next state changed. The
# proof must decide every point, and the sweep of points names them all. A register of one netlist alone
# is cut out of it and read from a new input, so that the registers that read it count as changed.
	python3 scripts/eco_cones.py cut --release $(ECO_RELEASE)/acu.v --patched $(ECO_WORK)/synth/acu.v \
	  --release-out $(ECO_WORK)/changed/in/release.v --patched-out $(ECO_WORK)/changed/in/patched.v \
	  --new $(ECO_WORK)/new.txt
	for run in proof points; do \
	  printf '%s\n' \
	    "input_paths: ['in/release.v', 'in/patched.v']" \
	    "verilog_design1_top: 'acu'" \
	    "verilog_design2_top: 'acu'" \
	    "liberty_files: [$(EQUIV_LIBS)]" \
	    "registers: paired" \
	    "clock: ['clk_core', 'hclk']" \
	    "control_rule: off" \
	    "threads: $(ECO_THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: '$$run.json'" \
	    "log_file: '$$run.log'" > $(ECO_WORK)/changed/$$run.yaml; \
	done
	echo "search: points" >> $(ECO_WORK)/changed/points.yaml
	cd "$$(realpath $(ECO_WORK)/changed)" && { eqcheck --config proof.yaml > proof_run.log 2>&1; echo $$? > proof_exit; }
	cd "$$(realpath $(ECO_WORK)/changed)" && { eqcheck --config points.yaml > points_run.log 2>&1 || true; }
	python3 tools/eco_changed.py $(ECO_WORK)/changed/proof.json $$(cat $(ECO_WORK)/changed/proof_exit) \
	  $(ECO_WORK)/changed/points.json $(ECO_WORK)/changed.txt

	python3 scripts/eco_cones.py extract --netlist $(ECO_WORK)/synth/acu.v --changed $(ECO_WORK)/changed.txt \
	  --new $(ECO_WORK)/new.txt \
	  --liberty $(SYNTH_LIBS) --cone $(ECO_WORK)/cone/cone.v --leaves $(ECO_WORK)/cone/leaves.tsv
	ECO_SPARE_LIBS="$(ECO_SPARE_LIBS)" ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" \
	  gatesyn tools/eco_map.tcl $(ECO_WORK)/cone/cone.v $(ECO_WORK)/cone/mapped.v > $(ECO_WORK)/cone/map.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/cone/map.log; exit 1; }
	grep -q 'PROOF-001.*proved' $(ECO_WORK)/cone/map.log
	python3 scripts/eco_cones.py plan --mapped $(ECO_WORK)/cone/mapped.v --leaves $(ECO_WORK)/cone/leaves.tsv \
	  --liberty $(ECO_SPARE_LIBS) --plan $(ECO_WORK)/cone/plan.tcl

	ECO_START_ODB=$(abspath $(ECO_RELEASE))/6_final.odb ECO_PLAN=$(ECO_WORK)/cone/plan.tcl ECO_REPORTS=$(ECO_WORK)/layout \
	  ECO_PAIRS=$(ECO_WORK)/layout/pairs.txt ECO_ODB=$(ECO_RESULTS)/5_route.odb $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_metal.tcl \
	  > $(ECO_WORK)/layout/eco_metal.log 2>&1 || { grep '^eco: FAIL' $(ECO_WORK)/layout/eco_metal.log \
	  || tail -20 $(ECO_WORK)/layout/eco_metal.log; exit 1; }
	grep '^eco: ' $(ECO_WORK)/layout/eco_metal.log
	cp $(ECO_RELEASE)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(MAKE) eco-metal-finish LAYOUT_WORK=$(ECO_WORK)/flow LAYOUT_NETLIST=$(ECO_WORK)/synth/acu.v
	$(PYTHON_EXE) scripts/eco_layers.py $(ECO_RELEASE)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp | tee $(ECO_WORK)/layers.txt
	grep -q '^eco: base layers unchanged' $(ECO_WORK)/layers.txt

# The patched layout's netlist against the patched RTL. A new register stands on a spare flop, which the proof
# takes under the register's synthesized name, so that eqcheck pairs it with the RTL's register.
	python3 scripts/eco_cones.py rename --netlist $(ECO_RESULTS)/6_final.v --pairs $(ECO_WORK)/layout/pairs.txt \
	  --out $(ECO_WORK)/paired.v
	$(MAKE) equivalence EQUIV_NETLIST=$(ECO_WORK)/paired.v EQUIV_SCAN=1 EQUIV_DIR=$(ECO_WORK)/equivalence \
	  EQUIV_HINTS=$(ECO_WORK)/synth/stages RTL_FILES="$(ECO_RTL_FILES)" > $(ECO_WORK)/equivalence.log 2>&1 \
	  || { tail -5 $(ECO_WORK)/equivalence.log; exit 1; }
	grep -h 'Verdict' $(ECO_WORK)/equivalence.log

# the final views and GDS of the ECO variant, as finish makes them for the release
eco-metal-finish:
	$(LAYOUT_FLOW) FLOW_VARIANT=eco_metal do-finish
	$(LAYOUT_FLOW) FLOW_VARIANT=eco_metal do-gds
	test -s $(ECO_RESULTS)/6_final.def -a -s $(ECO_RESULTS)/6_final.gds -a -s $(ECO_RESULTS)/6_final.spef

# hand-off views of the ECO variant by the release's own recipe, which reads the flow's ECO folder
eco-metal-views:
	ln -sfn eco_metal $(ECO_RESULTS)/../eco
	$(MAKE) handoff-views LAYOUT_WORK=$(ECO_WORK)/flow RUN=eco_metal

# the second trial: a patch that adds a register, which the stage puts on a spare flop
ECO_REGISTER_WORK = build/eco_register

eco-register:
	$(MAKE) eco-metal ECO_PATCH=tests/cases/eco_register_trial.patch ECO_WORK=$(ECO_REGISTER_WORK)

eco-register-views:
	$(MAKE) eco-metal-views ECO_WORK=$(ECO_REGISTER_WORK)

# the stage's own bad input: a patch that needs more spares than the layout carries
eco-metal-cases:
	rm -rf build/cases/eco_too_big
	mkdir -p build/cases
	! $(MAKE) eco-metal ECO_PATCH=tests/cases/eco_too_big.patch ECO_WORK=build/cases/eco_too_big \
	  > build/cases/eco_too_big.log 2>&1
	grep '^eco: FAIL no free .* spare' build/cases/eco_too_big.log
