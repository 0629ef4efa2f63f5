BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_TOOL ?= laypnr
PNR_PICTURE_TOOL ?= openroad

PNR_DIR := $(BUILD)/pnr
SLICE_DIR := $(PNR_DIR)/dsa_slice
TOP_DIR := $(PNR_DIR)/bateleur_dsa
SLICE_NETLIST ?= $(BUILD)/synth/dsa_slice/synth.v
SLICE_SDC ?= constraints/dsa_slice/func.sdc
TOP_NETLIST ?= $(BUILD)/synth/bateleur_dsa/synth.v
TOP_SDC ?= constraints/bateleur_dsa/func.sdc

FLOW_COMMON := flow/load.tcl flow/supply_check.tcl

.PHONY: place-slice pnr-slice place-top pnr-top pnr-pictures check-floorplan-test

# RUN ONE STAGE
# $(1) level folder, $(2) config, $(3) netlist, $(4) SDC, $(5) script,
# $(6) database read, $(7) database written, $(8) log name
define pnr_stage
	@mkdir -p $(1)/logs $(1)/reports
	DESIGN_CONFIG=flow/$(2)/config.tcl FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(3) SDC_FILE=$(4) NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $(if $(6),START_DB=$(6)) RESULT_DB=$(7) \
	SLICE_LEF=$(SLICE_DIR)/dsa_slice.lef SLICE_LIB=$(SLICE_DIR)/dsa_slice.lib SLICE_CHAIN_MAP=$(SLICE_DIR)/chain_map.csv \
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(5) > $(1)/logs/$(8).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(8).log; exit 1; }
endef

# SLICE
$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(FLOW_COMMON) flow/dsa_slice/config.tcl flow/dsa_slice/floorplan.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/dsa_slice/floorplan.tcl,,$@,1_floorplan)

$(SLICE_DIR)/2_scan_swap.odb: $(SLICE_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/scan_swap.tcl,$<,$@,2_scan_swap)

$(SLICE_DIR)/3_macros.odb: $(SLICE_DIR)/2_scan_swap.odb flow/dsa_slice/macros.tcl flow/pin_plan.py
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/dsa_slice/macros.tcl,$<,$@,3_macros)

$(SLICE_DIR)/4_pdn.odb: $(SLICE_DIR)/3_macros.odb flow/dsa_slice/pdn.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/dsa_slice/pdn.tcl,$<,$@,4_pdn)

$(SLICE_DIR)/5_global_place.odb: $(SLICE_DIR)/4_pdn.odb flow/global_place.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/global_place.tcl,$<,$@,5_global_place)

$(SLICE_DIR)/6_scan_stitch.odb: $(SLICE_DIR)/5_global_place.odb flow/scan_stitch.tcl flow/scan_order.py
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/scan_stitch.tcl,$<,$@,6_scan_stitch)

$(SLICE_DIR)/7_place.odb: $(SLICE_DIR)/6_scan_stitch.odb flow/detail_place.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/detail_place.tcl,$<,$@,7_place)

$(SLICE_DIR)/dsa_slice.lef: $(SLICE_DIR)/7_place.odb flow/report.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/report.tcl,$<,,9_report)

$(SLICE_DIR)/8_global_route.odb: $(SLICE_DIR)/7_place.odb flow/global_route.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/global_route.tcl,$<,$@,8_global_route)

place-slice: $(SLICE_DIR)/5_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/global_place.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

pnr-slice: $(SLICE_DIR)/dsa_slice.lef $(SLICE_DIR)/8_global_route.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/placed.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --chains $(SLICE_DIR)/chain_map.csv

# TOP
TOP_SLICE_VIEWS := $(SLICE_DIR)/dsa_slice.lef

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_VIEWS) $(FLOW_COMMON) flow/bateleur_dsa/config.tcl flow/bateleur_dsa/floorplan.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/bateleur_dsa/floorplan.tcl,,$@,1_floorplan)

$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/scan_swap.tcl,$<,$@,2_scan_swap)

$(TOP_DIR)/3_macros.odb: $(TOP_DIR)/2_scan_swap.odb flow/bateleur_dsa/macros.tcl flow/pin_plan.py
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/bateleur_dsa/macros.tcl,$<,$@,3_macros)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_macros.odb flow/bateleur_dsa/pdn.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/bateleur_dsa/pdn.tcl,$<,$@,4_pdn)

$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/4_pdn.odb flow/global_place.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/global_place.tcl,$<,$@,5_global_place)

$(TOP_DIR)/6_scan_stitch.odb: $(TOP_DIR)/5_global_place.odb $(SLICE_DIR)/chain_map.csv flow/scan_stitch.tcl flow/scan_order.py
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/scan_stitch.tcl,$<,$@,6_scan_stitch)

$(TOP_DIR)/7_place.odb: $(TOP_DIR)/6_scan_stitch.odb flow/detail_place.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/detail_place.tcl,$<,$@,7_place)

$(TOP_DIR)/placed.def: $(TOP_DIR)/7_place.odb flow/report.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/report.tcl,$<,,9_report)

$(TOP_DIR)/8_global_route.odb: $(TOP_DIR)/7_place.odb flow/global_route.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/global_route.tcl,$<,$@,8_global_route)

place-top: $(TOP_DIR)/5_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/global_place.def \
	  --config flow/bateleur_dsa/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(SLICE_DIR)/dsa_slice.lef

pnr-top: $(TOP_DIR)/placed.def $(TOP_DIR)/8_global_route.odb
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/placed.def \
	  --config flow/bateleur_dsa/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(SLICE_DIR)/dsa_slice.lef \
	  --chains $(TOP_DIR)/chain_map.csv

# PICTURES
# The place-and-route tool draws nothing, so OpenROAD renders the DEF.
$(SLICE_DIR)/placed.png: $(SLICE_DIR)/dsa_slice.lef flow/picture.tcl
	DEF_FILE=$(abspath $(SLICE_DIR)/placed.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef" IMAGE_WIDTH=300 IMAGE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/picture.tcl
	DEF_FILE=$(abspath $(TOP_DIR)/placed.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(abspath $(SLICE_DIR)/dsa_slice.lef)" IMAGE_WIDTH=700 IMAGE_DENSITY=1 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

pnr-pictures: $(SLICE_DIR)/placed.png $(TOP_DIR)/placed.png

# CHECK SCRIPT SEEN TO FAIL
# A slice with one pin on the north edge must be refused.
check-floorplan-test:
	@mkdir -p $(PNR_DIR)
	! $(PYTHON) scripts/check_floorplan.py --level slice --def tests/cases/slice_pin_north.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --only pin_side > $(PNR_DIR)/check_floorplan_test.log
	grep -q '^FAIL pin_side: .*scan_out\[0\]' $(PNR_DIR)/check_floorplan_test.log
	@echo "check-floorplan-test: the misplaced pin was refused"
