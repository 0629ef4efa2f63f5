# SYNTHESIS AND EQUIVALENCE
SYNTH_DIR ?= $(BUILD)/synth
# The synthesis script finds the kit through the flow's home folder.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?=
# The top reads the slice's slow timing view once the layout has written it.
SYNTH_SLICE_LIB ?= $(wildcard $(BUILD)/pnr/dsa_slice/dsa_slice_slow.lib)
PYTHON ?= python3

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_FILES := $(call design_files,designs/dsa_slice.json)
TOP_FILES := $(call design_files,design.json)
MODES := func shift capture bist

.PHONY: synth-slice synth-top synth-sdc equiv-slice

# CONTENT STAMPS
# A rule depends on a checksum of each input, which is written again only when
# the input's content changes. A file rewritten alike, such as the views' SDC
# that every synthesis run writes, then redoes nothing.
STAMP_DIR = $(BUILD)/stamps
content = $(foreach file,$(1),$(STAMP_DIR)/$(file).md5)

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PRECIOUS: $(STAMP_DIR)/%.md5
.PHONY: FORCE
FORCE:

# NETLISTS
synth-slice: $(SYNTH_DIR)/dsa_slice/synth.v synth-sdc
synth-top: $(SYNTH_DIR)/bateleur_dsa/synth.v synth-sdc

$(SYNTH_DIR)/dsa_slice/synth.v: $(call content,tools/synth.tcl designs/dsa_slice.json $(SLICE_FILES) $(wildcard constraints/dsa_slice/*.sdc))
	@mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl dsa_slice $(@D) constraints/dsa_slice/func.sdc $(SLICE_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

$(SYNTH_DIR)/bateleur_dsa/synth.v: $(call content,tools/synth.tcl design.json $(TOP_FILES) $(wildcard constraints/bateleur_dsa/*.sdc) $(SYNTH_SLICE_LIB))
	@mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLICE_LIB="$(SYNTH_SLICE_LIB)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl bateleur_dsa $(@D) constraints/bateleur_dsa/func.sdc $(TOP_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# CONSTRAINTS FOR THE LAYOUT
# Each mode's file is written out whole, so that it reads from any folder. The
# views copy drops the input drivers, which the timing model would otherwise
# count into every arc.
synth-sdc:
	@for level in dsa_slice bateleur_dsa; do \
	  mkdir -p $(SYNTH_DIR)/$$level; \
	  for mode in $(MODES); do \
	    test -f constraints/$$level/$$mode.sdc || continue; \
	    awk -v shared=constraints/$$level/ports.sdc \
	      '/^source \[file join \[file dirname \[info script\]\] ports.sdc\]/ { while ((getline line < shared) > 0) print line; next } { print }' \
	      constraints/$$level/$$mode.sdc > $(SYNTH_DIR)/$$level/$$mode.sdc; \
	    grep -v '^set_driving_cell' $(SYNTH_DIR)/$$level/$$mode.sdc > $(SYNTH_DIR)/$$level/$${mode}_views.sdc; \
	  done; \
	done

# EQUIVALENCE
# The synthesized slice is proved against the RTL with the stages as hints, and
# the placed netlist against the synthesized one register by register. Both
# must end with exit 0. eqcheck refuses paths through links and inputs in its
# own folder, so each job runs in the real build folder with its inputs one
# level below.
EQUIV_DIR = $(realpath $(SYNTH_DIR))/dsa_slice/equiv
PLACED_NETLIST ?= $(BUILD)/pnr/dsa_slice/placed.v
PLACED_EQUIV_DIR = $(realpath $(SYNTH_DIR))/dsa_slice/equiv_placed
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

define equiv_libraries
printf "liberty_files: ["; separator=; \
for lib in $(EQUIV_LIBS); do printf "%s'%s'" "$$separator" "$$lib"; separator=", "; done; \
echo "]"
endef

.PHONY: equiv-slice-placed

equiv-slice: $(SYNTH_DIR)/dsa_slice/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top dsa_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SLICE_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) tools/drop_outputs.py scan_out < $< > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/dsa_slice/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dsa_slice'"; \
	  echo "verilog_design2_top: 'dsa_slice'"; \
	  $(equiv_libraries); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# The layout buffers the synchronous reset through inverter pairs, which the
# guard against new pulses on resets takes for a hazard, so that guard is off
# here. The reset is timed as data in every mode.
equiv-slice-placed: equiv-slice $(PLACED_NETLIST)
	rm -rf $(PLACED_EQUIV_DIR)
	mkdir -p $(PLACED_EQUIV_DIR)/in
	$(PYTHON) tools/drop_outputs.py scan_out < $(SYNTH_DIR)/dsa_slice/synth.v > $(PLACED_EQUIV_DIR)/in/synth.v
	$(PYTHON) tools/drop_outputs.py scan_out < $(PLACED_NETLIST) > $(PLACED_EQUIV_DIR)/in/placed.v
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v']"; \
	  echo "  - ['in/placed.v']"; \
	  echo "verilog_design1_top: 'dsa_slice'"; \
	  echo "verilog_design2_top: 'dsa_slice'"; \
	  $(equiv_libraries); \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(PLACED_EQUIV_DIR)/job.yaml
	cd $(PLACED_EQUIV_DIR) && eqcheck --config job.yaml
