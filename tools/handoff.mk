# HAND-OFF VIEWS
# Gathers both levels' views from the routed databases and from the flow,
# sign-off, simulation and flat timing results already in the build folder.
# No rule here names a stage's output as a prerequisite, so the hand-off never
# starts the layout: an input that is not there fails the target by its name.
# The simulations are not run again; their logs are taken as they stand.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_RUN ?=
HANDOFF_LEVELS := dsa_slice bateleur_dsa
HANDOFF_MODES := func shift capture bist
HANDOFF = $(PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF_DIR) --teststruct $(TESTSTRUCT_DIR) \
  --bist $(BIST_DIR) --flat $(FLAT_DIR)
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))

HANDOFF_SDC_REMARKS := $(ROUTER_SDC_REMARKS)

# A hand-off SDC must read without the sign-off installation, so it may name
# neither its folder nor the port budget helper.
HANDOFF_SDC_FORBIDDEN := /opt/|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival|^[[:space:]]*source[[:space:]]

.PHONY: handoff handoff-test

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=top-16"; exit 1; }
	$(HANDOFF) check
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF) tests --bist-fault-line '$(BIST_FAULT_LINE)'
	$(HANDOFF) timing
	$(HANDOFF) ir
	$(HANDOFF) views
	$(PYTHON) scripts/chain_map.py --level dsa_slice --map $(SLICE_DIR)/chain_map.csv --netlist $(SLICE_DIR)/final.v \
	  --out $(HANDOFF_DIR)/dsa_slice/scan
	$(PYTHON) scripts/chain_map.py --level bateleur_dsa --map $(TOP_DIR)/chain_map.csv --netlist $(TOP_DIR)/final.v \
	  --slice-map $(SLICE_DIR)/chain_map.csv --slice-netlist $(SLICE_DIR)/final.v --out $(HANDOFF_DIR)/bateleur_dsa/scan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_SDC_FILES)
	$(HANDOFF) manifest --run '$(HANDOFF_RUN)' --repository $(CURDIR)

# CONSTRAINTS BY MODE
# Each mode's committed constraints are read on the routed database behind
# the clock tree, as the flow reads them, and written out whole. The written
# file is then read on the hand-off netlist, with the slice's hand-off views
# at the top, and must time alike.
HANDOFF_SLACK = $(HANDOFF_WORK)/$(notdir $(basename $@)).slack
HANDOFF_WRITE_SETTINGS = $(TREE_SETTINGS) HANDOFF_STEP=write HANDOFF_SDC=$@ SLACK_FILE=$(HANDOFF_SLACK) \
  SDC_REMARKS="$(HANDOFF_SDC_REMARKS)"
HANDOFF_READ_SETTINGS = CORNERS="slow fast" SLICE_VIEWS=$(HANDOFF_DIR)/dsa_slice HANDOFF_STEP=read \
  SLACK_FILE=$(HANDOFF_SLACK) SDC_REMARKS="$(HANDOFF_SDC_REMARKS)"

# Last database of each level, before the hand-off layout is written
FINAL_DB_dsa_slice := 13_route_detail.odb
FINAL_DB_bateleur_dsa := 14_eco.odb

# $(1) level, $(2) mode
define handoff_sdc
	$(call pnr_stage,$(HANDOFF_WORK)/$(1),$(1),,constraints/$(1)/$(2).sdc,flow/handoff.tcl,$(PNR_DIR)/$(1)/$(FINAL_DB_$(1)),,$(2)_write,$(HANDOFF_WRITE_SETTINGS))
	@test -s $@ || { echo "handoff: no constraints written for $(1) $(2)"; exit 1; }
	@if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $@; then echo "handoff: $@ names the sign-off installation"; exit 1; fi
	$(call pnr_stage,$(HANDOFF_WORK)/$(1),$(1),$(HANDOFF_DIR)/$(1)/$(1).v,$@,flow/handoff.tcl,,,$(2)_read,$(HANDOFF_READ_SETTINGS))
	@grep -h '^handoff:' $(HANDOFF_WORK)/$(1)/logs/$(2)_read.log
endef

$(HANDOFF_SDC_FILES): $(HANDOFF_DIR)/%.sdc:
	$(call handoff_sdc,$(firstword $(subst /, ,$*)),$(lastword $(subst _, ,$*)))

# HAND-OFF SEEN TO FAIL
# A build folder made of links to this one, without the slice's own SPEF and
# the top's FF parasitics, must be refused with both named. A clean BIST log
# that reports a failing SRAM must be refused too.
HANDOFF_TEST_DIR := $(BUILD)/handoff_test
HANDOFF_TEST_BUILD := $(HANDOFF_TEST_DIR)/build

define handoff_test_build
	rm -rf $(HANDOFF_TEST_BUILD)
	mkdir -p $(HANDOFF_TEST_BUILD)
	for folder in pnr signoff teststruct flat_timing; do \
	  cp -rs $(abspath $(BUILD))/$$folder/ $(HANDOFF_TEST_BUILD)/$$folder || exit 1; \
	done
endef

handoff-test:
	$(handoff_test_build)
	rm $(HANDOFF_TEST_BUILD)/pnr/dsa_slice/final.spef $(HANDOFF_TEST_BUILD)/signoff/bateleur_dsa/parasitics/FF.spef
	! $(MAKE) --no-print-directory handoff BUILD=$(HANDOFF_TEST_BUILD) HANDOFF_RUN=handoff-test \
	  > $(HANDOFF_TEST_DIR)/missing.log 2>&1
	grep -qxF 'handoff: missing spef of dsa_slice: $(HANDOFF_TEST_BUILD)/pnr/dsa_slice/final.spef' $(HANDOFF_TEST_DIR)/missing.log
	grep -qxF 'handoff: missing spef of bateleur_dsa: $(HANDOFF_TEST_BUILD)/signoff/bateleur_dsa/parasitics/FF.spef' \
	  $(HANDOFF_TEST_DIR)/missing.log
	test ! -e $(HANDOFF_TEST_BUILD)/handoff
	$(handoff_test_build)
	rm $(HANDOFF_TEST_BUILD)/teststruct/bist/clean.log
	cp $(BIST_DIR)/fault.log $(HANDOFF_TEST_BUILD)/teststruct/bist/clean.log
	! $(MAKE) --no-print-directory handoff BUILD=$(HANDOFF_TEST_BUILD) HANDOFF_RUN=handoff-test \
	  > $(HANDOFF_TEST_DIR)/failed_bist.log 2>&1
	grep -q '^handoff: FAIL tests: .*clean.log does not end in: BIST PASS' $(HANDOFF_TEST_DIR)/failed_bist.log
	test ! -e $(HANDOFF_TEST_BUILD)/handoff/manifest.csv
	rm -rf $(HANDOFF_TEST_BUILD)
	@echo "handoff-test: the missing parasitics and the failed BIST run were refused"
