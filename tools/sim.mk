# TEST-STRUCTURE SIMULATIONS
# The four-state check and the capture check run on the RTL, the shift
# simulation on the stitched netlists. Each target fails when its run fails.
TESTSTRUCT_DIR ?= $(BUILD)/teststruct
SIM_THREADS ?= 3
SIM_SEED ?= 1
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
STDCELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POPPY ?= poppy

SCAN_SLICE_NETLIST ?= $(BUILD)/pnr/dsa_slice/final.v
SCAN_SLICE_MAP ?= $(BUILD)/pnr/dsa_slice/chain_map.csv
SCAN_TOP_NETLIST ?= $(BUILD)/pnr/bateleur_dsa/final.v
SCAN_TOP_MAP ?= $(BUILD)/pnr/bateleur_dsa/chain_map.csv
SCAN_PLANT ?=

# RTL_ROOT lets a run take the RTL from another checkout of the same tree.
RTL_ROOT ?= .
TESTSTRUCT_RTL := $(addprefix $(RTL_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_ROOT)/design.json))
TESTSTRUCT_CELLS := $(TESTSTRUCT_DIR)/cells.v
POPPY_RUN := $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify -Itests/common

.PHONY: xcheck capture-check scan-shift scan-shift-slice scan-shift-top

$(TESTSTRUCT_CELLS): tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py --stdcell $(STDCELL_MODELS) --out $@

# FOUR-STATE CHECK
xcheck: $(TESTSTRUCT_CELLS)
	@mkdir -p $(TESTSTRUCT_DIR)/xcheck
	printf '%s\n' $(TESTSTRUCT_CELLS) $(RTL_ROOT)/rtl/models/fakeram7_128x64.sv $(TESTSTRUCT_RTL) tests/xcheck/xcheck_tb.sv \
	  > $(TESTSTRUCT_DIR)/xcheck/files.f
	$(POPPY_RUN) -f $(TESTSTRUCT_DIR)/xcheck/files.f --top xcheck_tb $(XCHECK_ARGS) \
	  > $(TESTSTRUCT_DIR)/xcheck/run.log 2>&1; status=$$?; \
	  grep -E '^XCHECK' $(TESTSTRUCT_DIR)/xcheck/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(TESTSTRUCT_DIR)/xcheck/run.log; then \
	    tail -n 20 $(TESTSTRUCT_DIR)/xcheck/run.log; exit 1; fi

# CAPTURE PULSE CHECK
capture-check: $(TESTSTRUCT_CELLS)
	@mkdir -p $(TESTSTRUCT_DIR)/capture
	printf '%s\n' $(TESTSTRUCT_CELLS) $(RTL_ROOT)/rtl/models/fakeram7_128x64.sv $(TESTSTRUCT_RTL) tests/capture/capture_tb.sv \
	  > $(TESTSTRUCT_DIR)/capture/files.f
	$(POPPY_RUN) -f $(TESTSTRUCT_DIR)/capture/files.f --top capture_tb $(CAPTURE_ARGS) \
	  > $(TESTSTRUCT_DIR)/capture/run.log 2>&1; status=$$?; \
	  grep -E '^CAPTURE' $(TESTSTRUCT_DIR)/capture/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^CAPTURE PASS' $(TESTSTRUCT_DIR)/capture/run.log; then \
	    tail -n 20 $(TESTSTRUCT_DIR)/capture/run.log; exit 1; fi

# SCAN SHIFT
# $(1) level, $(2) netlists, $(3) chain map, $(4) chains, $(5) slice netlist or nothing
define scan_shift
	@mkdir -p $(TESTSTRUCT_DIR)/scan_$(1)
	$(PYTHON) tests/scan/expected_stream.py --map $(3) --netlist $(2) $(5) --chains $(4) \
	  --out $(TESTSTRUCT_DIR)/scan_$(1) $(if $(SCAN_PLANT),--plant $(SCAN_PLANT))
	printf '%s\n' $(TESTSTRUCT_CELLS) rtl/models/fakeram7_128x64.sv $(5) $(2) tests/scan/scan_tb.sv \
	  > $(TESTSTRUCT_DIR)/scan_$(1)/files.f
	$(POPPY_RUN) -f $(TESTSTRUCT_DIR)/scan_$(1)/files.f --top scan_tb -I$(TESTSTRUCT_DIR)/scan_$(1) \
	  $(if $(5),-DSCAN_TOP) -DSCAN_CHAINS=$(4) +scan_dir=$(TESTSTRUCT_DIR)/scan_$(1) \
	  > $(TESTSTRUCT_DIR)/scan_$(1)/run.log 2>&1; status=$$?; \
	  grep -E '^SCAN' $(TESTSTRUCT_DIR)/scan_$(1)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(TESTSTRUCT_DIR)/scan_$(1)/run.log; then \
	    tail -n 20 $(TESTSTRUCT_DIR)/scan_$(1)/run.log; exit 1; fi
endef

# The netlists are not prerequisites, so that a shift run never starts the
# layout. A missing netlist or chain map fails the run.
scan-shift-slice: $(TESTSTRUCT_CELLS)
	@test -f $(SCAN_SLICE_NETLIST) && test -f $(SCAN_SLICE_MAP) || \
	  { echo "SCAN slice not run: $(SCAN_SLICE_NETLIST) or $(SCAN_SLICE_MAP) is missing"; exit 1; }
	$(call scan_shift,dsa_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_MAP),5,)

scan-shift-top: $(TESTSTRUCT_CELLS)
	@test -f $(SCAN_TOP_NETLIST) && test -f $(SCAN_TOP_MAP) && test -f $(SCAN_SLICE_NETLIST) || \
	  { echo "SCAN top not run: $(SCAN_TOP_NETLIST), $(SCAN_TOP_MAP) or $(SCAN_SLICE_NETLIST) is missing"; exit 1; }
	$(call scan_shift,bateleur_dsa,$(SCAN_TOP_NETLIST),$(SCAN_TOP_MAP),40,$(SCAN_SLICE_NETLIST))

scan-shift: scan-shift-slice scan-shift-top

# MEMORY BIST
# The TAP starts March C- on the routed netlists twice: on sound SRAMs, and with
# bit 0 of one word stuck at 0 in one SRAM, which must then be the only one
# reported, at that address.
BIST_TOP_NETLIST ?= $(BUILD)/pnr/bateleur_dsa/final.v
BIST_SLICE_NETLIST ?= $(BUILD)/pnr/dsa_slice/final.v
BIST_DIR ?= $(TESTSTRUCT_DIR)/bist
BIST_FAULT_SLICE ?= 5
BIST_FAULT_PLANE ?= 1
BIST_FAULT_ADDRESS ?= 77
BIST_EXPECT_ADDRESS ?= $(BIST_FAULT_ADDRESS)
BIST_CLEAN_ARGS ?=

BIST_FAULT_ARGS = '+sram_fault=u_slice_$(BIST_FAULT_SLICE).g_plane[$(BIST_FAULT_PLANE)]' +sram_fault_address=$(BIST_FAULT_ADDRESS)
BIST_FAULT_SRAM = $(shell echo $$((2 * $(BIST_FAULT_SLICE) + $(BIST_FAULT_PLANE))))
BIST_FAULT_LINE = BIST FAIL: SRAM $(BIST_FAULT_SRAM) (slice $(BIST_FAULT_SLICE), $(if $(filter 0,$(BIST_FAULT_PLANE)),depth,stencil)) at address $(BIST_EXPECT_ADDRESS)
BIST_WRONG_ADDRESS = $(shell echo $$((($(BIST_FAULT_ADDRESS) + 1) % 128)))

.PHONY: bist-netlist bist-netlist-clean bist-netlist-fault bist-netlist-test

define bist_inputs
	@test -f $(BIST_TOP_NETLIST) && test -f $(BIST_SLICE_NETLIST) || \
	  { echo "BIST not run: $(BIST_TOP_NETLIST) or $(BIST_SLICE_NETLIST) is missing"; exit 1; }
endef

# $(1) run, $(2) plusargs, $(3) the last BIST line expected
define bist_run
	@mkdir -p $(BIST_DIR)
	printf '%s\n' $(TESTSTRUCT_CELLS) rtl/models/fakeram7_128x64.sv $(BIST_SLICE_NETLIST) $(BIST_TOP_NETLIST) \
	  tb/dsa_tb_pkg.sv tb/dsa_tap_driver.sv tests/bist/bist_tb.sv > $(BIST_DIR)/$(1).f
	$(POPPY_RUN) -f $(BIST_DIR)/$(1).f --top bist_tb +top_netlist=$(BIST_TOP_NETLIST) \
	  +slice_netlist=$(BIST_SLICE_NETLIST) $(2) > $(BIST_DIR)/$(1).log 2> $(BIST_DIR)/$(1).err; status=$$?; \
	  grep -E '^(BIST|MBIST_STATUS)' $(BIST_DIR)/$(1).log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(BIST_DIR)/$(1).log | grep -qxF '$(3)'; then \
	    echo "BIST $(1) run does not end in: $(3)"; tail -n 20 $(BIST_DIR)/$(1).err $(BIST_DIR)/$(1).log; exit 1; fi
endef

bist-netlist-clean: $(TESTSTRUCT_CELLS)
	$(bist_inputs)
	$(call bist_run,clean,$(BIST_CLEAN_ARGS),BIST PASS: all 16 SRAMs pass March C-)

bist-netlist-fault: $(TESTSTRUCT_CELLS)
	$(bist_inputs)
	$(call bist_run,fault,$(BIST_FAULT_ARGS),$(BIST_FAULT_LINE))

# One run at a time, to keep to the thread count
.NOTPARALLEL: bist-netlist
bist-netlist: bist-netlist-clean bist-netlist-fault

# Each bad case must fail on its expectation alone: the run itself has to reach
# its BIST line, so that a broken run does not count.
bist-netlist-test: $(TESTSTRUCT_CELLS)
	$(bist_inputs)
	if $(MAKE) --no-print-directory bist-netlist-fault BIST_DIR=$(BIST_DIR)/wrong_address \
	  BIST_EXPECT_ADDRESS=$(BIST_WRONG_ADDRESS); then \
	  echo "BIST check passed a fault at address $(BIST_FAULT_ADDRESS) as one at $(BIST_WRONG_ADDRESS)"; exit 1; fi
	grep -qxF '$(BIST_FAULT_LINE)' $(BIST_DIR)/wrong_address/fault.log
	if $(MAKE) --no-print-directory bist-netlist-clean BIST_DIR=$(BIST_DIR)/planted_clean \
	  BIST_CLEAN_ARGS="$(BIST_FAULT_ARGS)"; then \
	  echo "BIST check passed a clean run with a planted fault"; exit 1; fi
	grep -qxF '$(BIST_FAULT_LINE)' $(BIST_DIR)/planted_clean/clean.log
	@echo "BIST check test: both bad cases failed"
