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

# SHIFT AND CAPTURE POWER
# The top's shift simulation runs again with random data. The chains are
# filled first, and the activity of the window after that is kept. Registers
# start at 0, so that an SRAM word that no shift cycle wrote reads as 0 rather
# than unknown. The timer prices that activity at the scan clock (shift), and
# replays each net's transitions per shift cycle at the core clock (capture),
# at each corner, with the slices linked from their own netlists.
SHIFT_POWER_DIR ?= $(BUILD)/shift_power
SHIFT_POWER_WINDOW ?= 400
SHIFT_POWER_CORNERS ?= typical slow
SHIFT_POWER_MODES := shift capture
SHIFT_POWER_JOBS := 2
SHIFT_POWER_THREADS := $(shell expr $(THREADS) / $(SHIFT_POWER_JOBS) \| 1)
SHIFT_POWER_MIN_ANNOTATED ?= 0.99
SHIFT_POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/bateleur_dsa/report.json
SHIFT_POWER_SLICE_SIGNOFF ?= $(BUILD)/signoff/dsa_slice/report.json
SHIFT_POWER_RESULTS := $(foreach mode,$(SHIFT_POWER_MODES),$(foreach corner,$(SHIFT_POWER_CORNERS),$(SHIFT_POWER_DIR)/$(mode)_$(corner).result))

# $(1) mode, $(2) corner, $(3) activity file, $(4) output folder
define shift_power_run
MODE=$(1) CORNER=$(2) NUM_CORES=$(SHIFT_POWER_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	DESIGN_NAME=bateleur_dsa NETLISTS="$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)" \
	SPEF_FILE=$(TOP_DIR)/final.spef PARTITION_MASTER=dsa_slice PARTITION_COUNT=8 PARTITION_SPEF=$(SLICE_DIR)/final.spef \
	SDC_FILE=constraints/bateleur_dsa/$(1).sdc ACTIVITY_FILE=$(3) \
	ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/fakeram7_128x64.lef ADDITIONAL_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	SDC_REMARKS="$(ROUTER_SDC_REMARKS)" REPORT_FILE=$(4)/$(1)_$(2).rpt RESULT_FILE=$(4)/$(1)_$(2).result \
	$(PNR_TOOL) -no_init -no_splash -threads $(SHIFT_POWER_THREADS) -exit flow/shift_power.tcl > $(4)/$(1)_$(2).log 2>&1
endef

# $(1) output folder, $(2) modes, $(3) corners
define shift_power_report
$(PYTHON) scripts/shift_power.py report --dir $(1) --modes "$(2)" --corners "$(3)" \
	  --min-annotated $(SHIFT_POWER_MIN_ANNOTATED) --map $(SCAN_TOP_MAP) \
	  --top-signoff $(SHIFT_POWER_TOP_SIGNOFF) --slice-signoff $(SHIFT_POWER_SLICE_SIGNOFF) --out $(1)/report.txt
endef

$(SHIFT_POWER_DIR)/%.result: $(SHIFT_POWER_DIR)/activity.txt flow/shift_power.tcl flow/read_kit.tcl flow/read_constraints.tcl
	@rm -f $@
	$(call shift_power_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$<,$(@D)) \
	  || { grep -m 1 -E '^(Error|\[ERROR)' $(@D)/$*.log; exit 1; }

.PHONY: shift-power shift-power-test
shift-power: $(TESTSTRUCT_CELLS)
	@test -f $(SCAN_TOP_NETLIST) && test -f $(SCAN_TOP_MAP) && test -f $(SCAN_SLICE_NETLIST) || \
	  { echo "shift power not run: $(SCAN_TOP_NETLIST), $(SCAN_TOP_MAP) or $(SCAN_SLICE_NETLIST) is missing"; exit 1; }
	@rm -rf $(SHIFT_POWER_DIR)
	@mkdir -p $(SHIFT_POWER_DIR)
	$(PYTHON) scripts/shift_power.py stream --map $(SCAN_TOP_MAP) --chains 40 --window $(SHIFT_POWER_WINDOW) \
	  --seed $(SIM_SEED) --out $(SHIFT_POWER_DIR)
	printf '%s\n' $(TESTSTRUCT_CELLS) rtl/models/fakeram7_128x64.sv $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/scan_tb.sv \
	  > $(SHIFT_POWER_DIR)/files.f
	$(POPPY_RUN) -f $(SHIFT_POWER_DIR)/files.f --top scan_tb -I$(SHIFT_POWER_DIR) -DSCAN_TOP -DSCAN_CHAINS=40 \
	  +scan_dir=$(SHIFT_POWER_DIR) --x-initial 0 \
	  --activity $(SHIFT_POWER_DIR)/shift.saif --activity-scope scan_tb.dut \
	  --activity-from $$(awk '/^start_ps/ {print $$2}' $(SHIFT_POWER_DIR)/window.txt) \
	  > $(SHIFT_POWER_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^SCAN (PASS|FAIL)' $(SHIFT_POWER_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SHIFT_POWER_DIR)/run.log; then \
	    tail -n 20 $(SHIFT_POWER_DIR)/run.log; exit 1; fi
	$(PYTHON) scripts/shift_power.py activity --saif $(SHIFT_POWER_DIR)/shift.saif --window $(SHIFT_POWER_DIR)/window.txt \
	  --out $(SHIFT_POWER_DIR)/activity.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(SHIFT_POWER_JOBS) $(SHIFT_POWER_RESULTS) || true
	$(call shift_power_report,$(SHIFT_POWER_DIR),$(SHIFT_POWER_MODES),$(SHIFT_POWER_CORNERS))

# SHIFT POWER SEEN TO FAIL
# A missing and an empty activity file must stop the run, and so must
# activity whose nets are not the design's, through the annotated share.
SHIFT_POWER_TEST_DIR := $(BUILD)/shift_power_test
shift-power-test:
	@rm -rf $(SHIFT_POWER_TEST_DIR)
	@mkdir -p $(SHIFT_POWER_TEST_DIR)
	printf 'fill 1208\nwindow 400\nstart_ps 12285000\n' > $(SHIFT_POWER_TEST_DIR)/window.txt
	! $(PYTHON) scripts/shift_power.py activity --saif $(SHIFT_POWER_TEST_DIR)/none.saif \
	  --window $(SHIFT_POWER_TEST_DIR)/window.txt --out $(SHIFT_POWER_TEST_DIR)/none.txt 2> $(SHIFT_POWER_TEST_DIR)/none.log
	grep -q 'none.saif is missing or empty' $(SHIFT_POWER_TEST_DIR)/none.log
	: > $(SHIFT_POWER_TEST_DIR)/empty.saif
	! $(PYTHON) scripts/shift_power.py activity --saif $(SHIFT_POWER_TEST_DIR)/empty.saif \
	  --window $(SHIFT_POWER_TEST_DIR)/window.txt --out $(SHIFT_POWER_TEST_DIR)/empty.txt 2> $(SHIFT_POWER_TEST_DIR)/empty.log
	grep -q 'empty.saif is missing or empty' $(SHIFT_POWER_TEST_DIR)/empty.log
	printf '%s\n' '(SAIFILE' '(DIRECTION "backward")' '(DIVIDER / )' '(TIMESCALE 1 ps)' '(DURATION 4000000)' \
	  '(INSTANCE scan_tb' '(INSTANCE dut' '(NET' '(other_net (T0 2000000) (T1 2000000) (TX 0) (TC 200))' ')' ')' ')' ')' \
	  > $(SHIFT_POWER_TEST_DIR)/foreign.saif
	$(PYTHON) scripts/shift_power.py activity --saif $(SHIFT_POWER_TEST_DIR)/foreign.saif \
	  --window $(SHIFT_POWER_TEST_DIR)/window.txt --out $(SHIFT_POWER_TEST_DIR)/activity.txt
	$(call shift_power_run,shift,typical,$(SHIFT_POWER_TEST_DIR)/activity.txt,$(SHIFT_POWER_TEST_DIR))
	! $(call shift_power_report,$(SHIFT_POWER_TEST_DIR),shift,typical) > $(SHIFT_POWER_TEST_DIR)/report.log
	grep -q '^FAIL shift_typical: annotated' $(SHIFT_POWER_TEST_DIR)/report.log
	@echo "shift-power-test: the missing, empty and foreign activity files were refused"
