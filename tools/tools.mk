# sources and size
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NUM_BANKS ?= 8
TOOL_THREADS ?= 4

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/acu.v
SYNTH_SDC = $(SYNTH_DIR)/acu.sdc
SYNTH_VT ?= LVT RVT SLVT

# Slow corner libraries (SS, 0.63 V, 100 C). The first one read sets the units, so the SRAM's, in ns, comes last.
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) constraints/acu_func.sdc
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(strip $(SYNTH_LIBS))" NUM_BANKS=$(NUM_BANKS) SYNTH_THREADS=$(TOOL_THREADS) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/acu_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cp constraints/acu_func.sdc $(SYNTH_SDC)

# equivalence

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Only exit 0 is a proof.
EQUIV_DIR ?= build/equivalence
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_SCAN ?= 0

comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(SYNTH_LIBS))))

# Where scan exists, its outputs come off the reference and off a copy of the netlist.
equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top acu $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_BANKS=$(NUM_BANKS) \
	  $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
	if [ "$(EQUIV_SCAN)" = 1 ]; then \
	  perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output\s*(\[16:0\]\s*scan_out\s*;)/$$1wire $$2/m' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/acu.v; \
	else \
	  cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/acu.v; \
	fi
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/acu.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'acu'" \
	  "verilog_design2_top: 'acu'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml
