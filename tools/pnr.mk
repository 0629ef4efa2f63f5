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

.PHONY: place-slice pnr-slice route-slice place-top pnr-top route-top pnr-pictures route-pictures check-floorplan-test

# RUN ONE STAGE
# $(1) level folder, $(2) config, $(3) netlist, $(4) SDC, $(5) script,
# $(6) database read, $(7) database written, $(8) log name, $(9) more settings
define pnr_stage
	@mkdir -p $(1)/logs $(1)/reports
	DESIGN_CONFIG=flow/$(2)/config.tcl FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(3) SDC_FILE=$(4) NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $(if $(6),START_DB=$(6)) RESULT_DB=$(7) \
	SLICE_VIEWS=$(SLICE_DIR) SLICE_CHAIN_MAP=$(SLICE_DIR)/chain_map.csv \
	CTS_ARGS="$(ROUTER_CTS_ARGS)" SDC_REMARKS="$(ROUTER_SDC_REMARKS)" $(9) \
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(5) > $(1)/logs/$(8).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(8).log; exit 1; }
endef

# ROUTER SETTINGS
# The router's tree builder spends skew on timing unless a limit bounds it,
# so the tree is held to the 30 ps that port registers may lie from the mean.
# While it links, the router remarks that the kit's fast RVT view lacks a few
# XOR arcs of the slow one (STA-1122), and that a block's timing model cannot
# tell which of its inputs switch together (STA-3792). Neither is about the
# constraints, so the constraint check passes them.
ROUTER_CTS_ARGS := -max_skew 30
ROUTER_SDC_REMARKS := STA-1122 STA-3792

# Stages behind the clock tree time both corners with propagated clocks.
TREE_SETTINGS := CORNERS="slow fast" CLOCK_TREE_BUILT=1

# The timing views read the constraints' copy without input drivers, which
# synthesis writes.
$(SYNTH_DIR)/%/func_views.sdc: constraints/%/func.sdc constraints/%/ports.sdc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-sdc

# GDS MERGE
# KLayout streams the DEF with the kit's cell layouts and, at the top, the
# slices' own GDS. $(1) level folder, $(2) LEFs of its macros, $(3) block GDS
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TOOL ?= klayout
define gds_merge
	$(GDS_TOOL) -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(1)/final.def \
	  -rd lefs="$(KIT_LEFS) $(2)" -rd gds="$(KIT_GDS)" -rd blocks="$(3)" -rd out=$(1)/final.gds \
	  > $(1)/logs/16_gds.log 2>&1 || { tail -n 20 $(1)/logs/16_gds.log; exit 1; }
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

$(SLICE_DIR)/placed.def: $(SLICE_DIR)/7_place.odb flow/report.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/report.tcl,$<,,placed_report)

$(SLICE_DIR)/8_global_route.odb: $(SLICE_DIR)/7_place.odb flow/global_route.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/global_route.tcl,$<,$@,8_global_route)

$(SLICE_DIR)/9_clock_tree.odb: $(SLICE_DIR)/7_place.odb flow/clock_tree.tcl flow/region_join.tcl flow/dsa_slice/config.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/clock_tree.tcl,$<,$@,9_clock_tree,CORNERS="slow fast")

$(SLICE_DIR)/10_repair_timing.odb: $(SLICE_DIR)/9_clock_tree.odb flow/repair_timing.tcl flow/region_join.tcl flow/shift_hold.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/repair_timing.tcl,$<,$@,10_repair_timing,$(TREE_SETTINGS))

$(SLICE_DIR)/11_route_global.odb: $(SLICE_DIR)/10_repair_timing.odb flow/route_global.tcl flow/region_join.tcl flow/shift_hold.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/route_global.tcl,$<,$@,11_route_global,$(TREE_SETTINGS))

$(SLICE_DIR)/12_fill.odb: $(SLICE_DIR)/11_route_global.odb flow/fill.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/fill.tcl,$<,$@,12_fill,$(TREE_SETTINGS))

$(SLICE_DIR)/13_route_detail.odb: $(SLICE_DIR)/12_fill.odb flow/route_detail.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/route_detail.tcl,$<,$@,13_route_detail,$(TREE_SETTINGS))

$(SLICE_DIR)/final.def: $(SLICE_DIR)/13_route_detail.odb flow/final.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/final.tcl,$<,,14_final,$(TREE_SETTINGS))

$(SLICE_DIR)/dsa_slice_%.lib: $(SLICE_DIR)/final.def $(SYNTH_DIR)/dsa_slice/func_views.sdc flow/views.tcl
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SYNTH_DIR)/dsa_slice/func_views.sdc,flow/views.tcl,$(SLICE_DIR)/13_route_detail.odb,,15_views_$*,CORNERS=$* CLOCK_TREE_BUILT=1)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/gds.py
	$(call gds_merge,$(SLICE_DIR),$(PLATFORM_DIR)/lef/fakeram7_128x64.lef,)

$(SLICE_DIR)/dsa_slice.lef $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.def

SLICE_VIEW_FILES := $(SLICE_DIR)/dsa_slice.lef $(foreach corner,slow typical fast,$(SLICE_DIR)/dsa_slice_$(corner).lib)

place-slice: $(SLICE_DIR)/5_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/global_place.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

pnr-slice: $(SLICE_DIR)/placed.def $(SLICE_DIR)/8_global_route.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/placed.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --chains $(SLICE_DIR)/chain_map.csv

# The routed slice is held to the same floorplan and scan checks as the
# placed one.
route-slice: $(SLICE_DIR)/final.gds $(SLICE_VIEW_FILES)
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/final.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --chains $(SLICE_DIR)/chain_map.csv
	@cat $(SLICE_DIR)/reports/final.rpt

# TOP
# The top is built around the routed slice's abstract and timing views.
TOP_SLICE_VIEWS := $(SLICE_VIEW_FILES)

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
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/report.tcl,$<,,placed_report)

$(TOP_DIR)/8_global_route.odb: $(TOP_DIR)/7_place.odb flow/global_route.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/global_route.tcl,$<,$@,8_global_route)

$(TOP_DIR)/9_clock_tree.odb: $(TOP_DIR)/7_place.odb flow/clock_tree.tcl flow/region_join.tcl flow/bateleur_dsa/config.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/clock_tree.tcl,$<,$@,9_clock_tree,CORNERS="slow fast")

$(TOP_DIR)/10_repair_timing.odb: $(TOP_DIR)/9_clock_tree.odb flow/repair_timing.tcl flow/region_join.tcl flow/shift_hold.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/repair_timing.tcl,$<,$@,10_repair_timing,$(TREE_SETTINGS))

$(TOP_DIR)/11_route_global.odb: $(TOP_DIR)/10_repair_timing.odb flow/route_global.tcl flow/region_join.tcl flow/shift_hold.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/route_global.tcl,$<,$@,11_route_global,$(TREE_SETTINGS))

$(TOP_DIR)/12_fill.odb: $(TOP_DIR)/11_route_global.odb flow/fill.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/fill.tcl,$<,$@,12_fill,$(TREE_SETTINGS))

$(TOP_DIR)/13_route_detail.odb: $(TOP_DIR)/12_fill.odb flow/route_detail.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/route_detail.tcl,$<,$@,13_route_detail,$(TREE_SETTINGS))

$(TOP_DIR)/final.def: $(TOP_DIR)/13_route_detail.odb flow/final.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/final.tcl,$<,,14_final,$(TREE_SETTINGS))

$(TOP_DIR)/bateleur_dsa_%.lib: $(TOP_DIR)/final.def $(SYNTH_DIR)/bateleur_dsa/func_views.sdc flow/views.tcl
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(SYNTH_DIR)/bateleur_dsa/func_views.sdc,flow/views.tcl,$(TOP_DIR)/13_route_detail.odb,,15_views_$*,CORNERS=$* CLOCK_TREE_BUILT=1)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/gds.py
	$(call gds_merge,$(TOP_DIR),$(SLICE_DIR)/dsa_slice.lef,$(SLICE_DIR)/final.gds)

$(TOP_DIR)/bateleur_dsa.lef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.def

TOP_VIEW_FILES := $(TOP_DIR)/bateleur_dsa.lef $(foreach corner,slow typical fast,$(TOP_DIR)/bateleur_dsa_$(corner).lib)

place-top: $(TOP_DIR)/5_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/global_place.def \
	  --config flow/bateleur_dsa/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(SLICE_DIR)/dsa_slice.lef

pnr-top: $(TOP_DIR)/placed.def $(TOP_DIR)/8_global_route.odb
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/placed.def \
	  --config flow/bateleur_dsa/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(SLICE_DIR)/dsa_slice.lef \
	  --chains $(TOP_DIR)/chain_map.csv

route-top: $(TOP_DIR)/final.gds $(TOP_VIEW_FILES)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/final.def \
	  --config flow/bateleur_dsa/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(SLICE_DIR)/dsa_slice.lef \
	  --chains $(TOP_DIR)/chain_map.csv
	@cat $(TOP_DIR)/reports/final.rpt

# PICTURES
# The place-and-route tool draws nothing, so OpenROAD renders the DEF.
$(SLICE_DIR)/placed.png: $(SLICE_DIR)/placed.def flow/picture.tcl
	DEF_FILE=$(abspath $(SLICE_DIR)/placed.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef" IMAGE_WIDTH=300 IMAGE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/picture.tcl
	DEF_FILE=$(abspath $(TOP_DIR)/placed.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(abspath $(SLICE_DIR)/dsa_slice.lef)" IMAGE_WIDTH=700 IMAGE_DENSITY=1 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

pnr-pictures: $(SLICE_DIR)/placed.png $(TOP_DIR)/placed.png

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.def flow/picture.tcl
	DEF_FILE=$(abspath $(SLICE_DIR)/final.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef" IMAGE_WIDTH=300 IMAGE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/final_picture.log 2>&1

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/picture.tcl
	DEF_FILE=$(abspath $(TOP_DIR)/final.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(abspath $(SLICE_DIR)/dsa_slice.lef)" IMAGE_WIDTH=700 IMAGE_DENSITY=1 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1

route-pictures: $(SLICE_DIR)/final.png $(TOP_DIR)/final.png

# CHECK SCRIPT SEEN TO FAIL
# A slice with one pin on the north edge must be refused.
check-floorplan-test:
	@mkdir -p $(PNR_DIR)
	! $(PYTHON) scripts/check_floorplan.py --level slice --def tests/cases/slice_pin_north.def \
	  --config flow/dsa_slice/config.tcl --platform $(PLATFORM_DIR) --extra-lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --only pin_side > $(PNR_DIR)/check_floorplan_test.log
	grep -q '^FAIL pin_side: .*scan_out\[0\]' $(PNR_DIR)/check_floorplan_test.log
	@echo "check-floorplan-test: the misplaced pin was refused"
