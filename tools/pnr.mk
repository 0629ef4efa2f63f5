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

FLOW_COMMON := flow/load.tcl flow/read_kit.tcl flow/read_constraints.tcl flow/supply_check.tcl

# Every stage of a level reads its settings and functional constraints.
SLICE_STAGE_INPUTS := flow/dsa_slice/config.tcl $(FLOW_COMMON) constraints/dsa_slice/func.sdc constraints/dsa_slice/ports.sdc
TOP_STAGE_INPUTS := flow/bateleur_dsa/config.tcl $(FLOW_COMMON) constraints/bateleur_dsa/func.sdc constraints/bateleur_dsa/ports.sdc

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
# tell which of its inputs switch together (STA-3792) or which of its tied
# inputs switch as one (STA-3793, under the shift constraints). None is about
# the constraints, so the constraint check passes them.
ROUTER_CTS_ARGS := -max_skew 30
ROUTER_SDC_REMARKS := STA-1122 STA-3792 STA-3793

# At the top the tree builder must not copy the OR gate behind each clock
# controller. Each copy took its own branch of the scan clock's wire, and in
# shift the branches of one domain stood up to 160 ps apart, which the
# functional constraints never time.
TOP_CTS_ARGS := $(ROUTER_CTS_ARGS) -no_gate_clones

# Stages behind the clock tree time both corners with propagated clocks.
TREE_SETTINGS := CORNERS="slow fast" CLOCK_TREE_BUILT=1

# The timing views read the constraints' copy without input drivers, which
# synthesis writes.
$(SYNTH_DIR)/%/func_views.sdc: $(call content,constraints/%/func.sdc constraints/%/ports.sdc)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-sdc

# GDS MERGE
# KLayout streams the DEF with the kit's cell layouts and, at the top, the
# slices' own GDS. $(1) level folder, $(2) LEFs of its macros, $(3) block GDS
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TOOL ?= klayout
LAYOUT_LESS_MACROS := fakeram7_128x64
define gds_merge
	$(GDS_TOOL) -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(1)/final.def \
	  -rd lefs="$(KIT_LEFS) $(2)" -rd gds="$(KIT_GDS)" -rd blocks="$(3)" -rd empty_macros="$(LAYOUT_LESS_MACROS)" -rd out=$(1)/final.gds \
	  > $(1)/logs/16_gds.log 2>&1 || { tail -n 20 $(1)/logs/16_gds.log; exit 1; }
endef

# SLICE
$(SLICE_DIR)/1_floorplan.odb: $(call content,$(SLICE_NETLIST) $(SLICE_SDC) $(FLOW_COMMON) flow/dsa_slice/config.tcl flow/dsa_slice/floorplan.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/dsa_slice/floorplan.tcl,,$@,1_floorplan)

$(SLICE_DIR)/2_scan_swap.odb: $(call content,$(SLICE_DIR)/1_floorplan.odb flow/scan_swap.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/scan_swap.tcl,$(SLICE_DIR)/1_floorplan.odb,$@,2_scan_swap)

$(SLICE_DIR)/3_macros.odb: $(call content,$(SLICE_DIR)/2_scan_swap.odb flow/dsa_slice/macros.tcl flow/pin_plan.py $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/dsa_slice/macros.tcl,$(SLICE_DIR)/2_scan_swap.odb,$@,3_macros)

$(SLICE_DIR)/4_pdn.odb: $(call content,$(SLICE_DIR)/3_macros.odb flow/dsa_slice/pdn.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/dsa_slice/pdn.tcl,$(SLICE_DIR)/3_macros.odb,$@,4_pdn)

$(SLICE_DIR)/5_global_place.odb: $(call content,$(SLICE_DIR)/4_pdn.odb flow/global_place.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/global_place.tcl,$(SLICE_DIR)/4_pdn.odb,$@,5_global_place)

$(SLICE_DIR)/6_scan_stitch.odb: $(call content,$(SLICE_DIR)/5_global_place.odb flow/scan_stitch.tcl flow/scan_order.py $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/scan_stitch.tcl,$(SLICE_DIR)/5_global_place.odb,$@,6_scan_stitch)

$(SLICE_DIR)/7_place.odb: $(call content,$(SLICE_DIR)/6_scan_stitch.odb flow/detail_place.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/detail_place.tcl,$(SLICE_DIR)/6_scan_stitch.odb,$@,7_place)

$(SLICE_DIR)/placed.def: $(call content,$(SLICE_DIR)/7_place.odb flow/report.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/report.tcl,$(SLICE_DIR)/7_place.odb,,placed_report)

$(SLICE_DIR)/8_global_route.odb: $(call content,$(SLICE_DIR)/7_place.odb flow/global_route.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/global_route.tcl,$(SLICE_DIR)/7_place.odb,$@,8_global_route)

$(SLICE_DIR)/9_clock_tree.odb: $(call content,$(SLICE_DIR)/7_place.odb flow/clock_tree.tcl flow/region_join.tcl flow/dsa_slice/config.tcl tools/pnr.mk $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/clock_tree.tcl,$(SLICE_DIR)/7_place.odb,$@,9_clock_tree,CORNERS="slow fast")

$(SLICE_DIR)/10_repair_timing.odb: $(call content,$(SLICE_DIR)/9_clock_tree.odb flow/repair_timing.tcl flow/region_join.tcl flow/shift_hold.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/repair_timing.tcl,$(SLICE_DIR)/9_clock_tree.odb,$@,10_repair_timing,$(TREE_SETTINGS))

$(SLICE_DIR)/11_route_global.odb: $(call content,$(SLICE_DIR)/10_repair_timing.odb flow/route_global.tcl flow/region_join.tcl flow/shift_hold.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/route_global.tcl,$(SLICE_DIR)/10_repair_timing.odb,$@,11_route_global,$(TREE_SETTINGS))

$(SLICE_DIR)/12_fill.odb: $(call content,$(SLICE_DIR)/11_route_global.odb flow/fill.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/fill.tcl,$(SLICE_DIR)/11_route_global.odb,$@,12_fill,$(TREE_SETTINGS))

$(SLICE_DIR)/13_route_detail.odb: $(call content,$(SLICE_DIR)/12_fill.odb flow/route_detail.tcl flow/route_count.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/route_detail.tcl,$(SLICE_DIR)/12_fill.odb,$@,13_route_detail,$(TREE_SETTINGS))

$(SLICE_DIR)/final.def: $(call content,$(SLICE_DIR)/13_route_detail.odb flow/final.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/final.tcl,$(SLICE_DIR)/13_route_detail.odb,,14_final,$(TREE_SETTINGS))

$(SLICE_DIR)/dsa_slice_%.lib: $(call content,$(SLICE_DIR)/final.def $(SYNTH_DIR)/dsa_slice/func_views.sdc flow/views.tcl $(SLICE_STAGE_INPUTS))
	$(call pnr_stage,$(SLICE_DIR),dsa_slice,$(SLICE_NETLIST),$(SYNTH_DIR)/dsa_slice/func_views.sdc,flow/views.tcl,$(SLICE_DIR)/13_route_detail.odb,,15_views_$*,CORNERS=$* CLOCK_TREE_BUILT=1)

$(SLICE_DIR)/final.gds: $(call content,$(SLICE_DIR)/final.def flow/gds.py $(SLICE_STAGE_INPUTS))
	$(call gds_merge,$(SLICE_DIR),$(PLATFORM_DIR)/lef/fakeram7_128x64.lef,)

$(SLICE_DIR)/dsa_slice.lef $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(call content,$(SLICE_DIR)/final.def)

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

$(TOP_DIR)/1_floorplan.odb: $(call content,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_VIEWS) $(FLOW_COMMON) flow/bateleur_dsa/config.tcl flow/bateleur_dsa/floorplan.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/bateleur_dsa/floorplan.tcl,,$@,1_floorplan)

$(TOP_DIR)/2_scan_swap.odb: $(call content,$(TOP_DIR)/1_floorplan.odb flow/scan_swap.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/scan_swap.tcl,$(TOP_DIR)/1_floorplan.odb,$@,2_scan_swap)

$(TOP_DIR)/3_macros.odb: $(call content,$(TOP_DIR)/2_scan_swap.odb flow/bateleur_dsa/macros.tcl flow/pin_plan.py $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/bateleur_dsa/macros.tcl,$(TOP_DIR)/2_scan_swap.odb,$@,3_macros)

$(TOP_DIR)/4_pdn.odb: $(call content,$(TOP_DIR)/3_macros.odb flow/bateleur_dsa/pdn.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/bateleur_dsa/pdn.tcl,$(TOP_DIR)/3_macros.odb,$@,4_pdn)

$(TOP_DIR)/5_global_place.odb: $(call content,$(TOP_DIR)/4_pdn.odb flow/global_place.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/global_place.tcl,$(TOP_DIR)/4_pdn.odb,$@,5_global_place)

$(TOP_DIR)/6_scan_stitch.odb: $(call content,$(TOP_DIR)/5_global_place.odb $(SLICE_DIR)/chain_map.csv flow/scan_stitch.tcl flow/scan_order.py $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/scan_stitch.tcl,$(TOP_DIR)/5_global_place.odb,$@,6_scan_stitch)

$(TOP_DIR)/7_place.odb: $(call content,$(TOP_DIR)/6_scan_stitch.odb flow/detail_place.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/detail_place.tcl,$(TOP_DIR)/6_scan_stitch.odb,$@,7_place)

$(TOP_DIR)/placed.def: $(call content,$(TOP_DIR)/7_place.odb flow/report.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/report.tcl,$(TOP_DIR)/7_place.odb,,placed_report)

$(TOP_DIR)/8_global_route.odb: $(call content,$(TOP_DIR)/7_place.odb flow/global_route.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/global_route.tcl,$(TOP_DIR)/7_place.odb,$@,8_global_route)

$(TOP_DIR)/9_clock_tree.odb: $(call content,$(TOP_DIR)/7_place.odb flow/clock_tree.tcl flow/region_join.tcl flow/bateleur_dsa/config.tcl tools/pnr.mk $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/clock_tree.tcl,$(TOP_DIR)/7_place.odb,$@,9_clock_tree,CORNERS="slow fast" CTS_ARGS="$(TOP_CTS_ARGS)")

$(TOP_DIR)/10_repair_timing.odb: $(call content,$(TOP_DIR)/9_clock_tree.odb flow/repair_timing.tcl flow/region_join.tcl flow/shift_hold.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/repair_timing.tcl,$(TOP_DIR)/9_clock_tree.odb,$@,10_repair_timing,$(TREE_SETTINGS))

$(TOP_DIR)/11_route_global.odb: $(call content,$(TOP_DIR)/10_repair_timing.odb flow/route_global.tcl flow/region_join.tcl flow/shift_hold.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/route_global.tcl,$(TOP_DIR)/10_repair_timing.odb,$@,11_route_global,$(TREE_SETTINGS))

# On the global route the scan clock's branches to the domains are balanced,
# and then shift hold is repaired, each under the shift constraints themselves.
# Sign-off times hold in shift at the typical corner too, where the delay
# buffers and the trees' mixed cells do not scale alike, so these stages load
# all three corners.
TOP_SHIFT_SDC := constraints/bateleur_dsa/shift.sdc
SHIFT_SETTINGS := CORNERS="slow typical fast" CLOCK_TREE_BUILT=1
$(TOP_DIR)/11_shift_clock.odb: $(call content,$(TOP_DIR)/11_route_global.odb tools/pnr.mk flow/shift_clock.tcl flow/region_join.tcl $(TOP_SHIFT_SDC) $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SHIFT_SDC),flow/shift_clock.tcl,$(TOP_DIR)/11_route_global.odb,$@,11_shift_clock,$(SHIFT_SETTINGS))

$(TOP_DIR)/11_shift_repair.odb: $(call content,$(TOP_DIR)/11_shift_clock.odb tools/pnr.mk flow/shift_repair.tcl flow/hold_on_route.tcl flow/region_join.tcl $(TOP_SHIFT_SDC) $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SHIFT_SDC),flow/shift_repair.tcl,$(TOP_DIR)/11_shift_clock.odb,$@,11_shift_repair,$(SHIFT_SETTINGS))

$(TOP_DIR)/11_port_hold.odb: $(call content,$(TOP_DIR)/11_shift_repair.odb tools/pnr.mk flow/port_hold.tcl flow/hold_on_route.tcl flow/region_join.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/port_hold.tcl,$(TOP_DIR)/11_shift_repair.odb,$@,11_port_hold,$(SHIFT_SETTINGS))

$(TOP_DIR)/12_fill.odb: $(call content,$(TOP_DIR)/11_port_hold.odb flow/fill.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/fill.tcl,$(TOP_DIR)/11_port_hold.odb,$@,12_fill,$(TREE_SETTINGS))

$(TOP_DIR)/13_route_detail.odb: $(call content,$(TOP_DIR)/12_fill.odb flow/route_detail.tcl flow/route_count.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/route_detail.tcl,$(TOP_DIR)/12_fill.odb,$@,13_route_detail,$(TREE_SETTINGS))

$(TOP_DIR)/14_eco.odb: $(call content,$(TOP_DIR)/13_route_detail.odb flow/eco.tcl flow/region_join.tcl flow/route_count.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/eco.tcl,$(TOP_DIR)/13_route_detail.odb,$@,14_eco,$(TREE_SETTINGS))

$(TOP_DIR)/final.def: $(call content,$(TOP_DIR)/14_eco.odb flow/final.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(TOP_SDC),flow/final.tcl,$(TOP_DIR)/14_eco.odb,,15_final,$(TREE_SETTINGS))

$(TOP_DIR)/bateleur_dsa_%.lib: $(call content,$(TOP_DIR)/final.def $(SYNTH_DIR)/bateleur_dsa/func_views.sdc flow/views.tcl $(TOP_STAGE_INPUTS))
	$(call pnr_stage,$(TOP_DIR),bateleur_dsa,$(TOP_NETLIST),$(SYNTH_DIR)/bateleur_dsa/func_views.sdc,flow/views.tcl,$(TOP_DIR)/14_eco.odb,,16_views_$*,CORNERS=$* CLOCK_TREE_BUILT=1)

$(TOP_DIR)/final.gds: $(call content,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/gds.py $(TOP_STAGE_INPUTS))
	$(call gds_merge,$(TOP_DIR),$(SLICE_DIR)/dsa_slice.lef,$(SLICE_DIR)/final.gds)

$(TOP_DIR)/bateleur_dsa.lef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(call content,$(TOP_DIR)/final.def)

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
$(SLICE_DIR)/placed.png: $(call content,$(SLICE_DIR)/placed.def flow/picture.tcl)
	DEF_FILE=$(abspath $(SLICE_DIR)/placed.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef" IMAGE_WIDTH=300 IMAGE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/placed.png: $(call content,$(TOP_DIR)/placed.def flow/picture.tcl)
	DEF_FILE=$(abspath $(TOP_DIR)/placed.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(abspath $(SLICE_DIR)/dsa_slice.lef)" IMAGE_WIDTH=700 IMAGE_DENSITY=1 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

pnr-pictures: $(SLICE_DIR)/placed.png $(TOP_DIR)/placed.png

$(SLICE_DIR)/final.png: $(call content,$(SLICE_DIR)/final.def flow/picture.tcl)
	DEF_FILE=$(abspath $(SLICE_DIR)/final.def) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef" IMAGE_WIDTH=300 IMAGE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	$(PNR_PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/final_picture.log 2>&1

$(TOP_DIR)/final.png: $(call content,$(TOP_DIR)/final.def flow/picture.tcl)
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

# FLAT TIMING
# The top and its eight routed slices are linked as one netlist, and the
# slice's parasitics are read once for each instance. Every mode is timed at
# both corners, one corner a run, four runs at a time sharing the threads.
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= slow fast
FLAT_JOBS := 4
FLAT_THREADS := $(shell expr $(THREADS) / $(FLAT_JOBS) \| 1)
FLAT_MAX_UNANNOTATED ?= 0
FLAT_INPUTS := $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef
FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).result))

# $(1) mode, $(2) corner, $(3) constraints, $(4) slice SPEF, $(5) output folder
define flat_timing_run
MODE=$(1) CORNER=$(2) NUM_CORES=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	DESIGN_NAME=bateleur_dsa NETLISTS="$(TOP_DIR)/final.v $(SLICE_DIR)/final.v" SPEF_FILE=$(TOP_DIR)/final.spef \
	PARTITION_MASTER=dsa_slice PARTITION_COUNT=8 PARTITION_SPEF=$(4) SDC_FILE=$(3) \
	ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/fakeram7_128x64.lef ADDITIONAL_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	PHYSICAL_CELLS="TAPCELL_* FILLER* DECAP*" \
	MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) SDC_REMARKS="$(ROUTER_SDC_REMARKS)" \
	REPORT_FILE=$(5)/$(1)_$(2).rpt RESULT_FILE=$(5)/$(1)_$(2).result \
	$(PNR_TOOL) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(5)/$(1)_$(2).log 2>&1
endef

$(FLAT_DIR)/%.result: $(FLAT_INPUTS) flow/flat_timing.tcl flow/read_kit.tcl flow/read_constraints.tcl $(wildcard constraints/bateleur_dsa/*.sdc)
	@mkdir -p $(@D)
	@rm -f $@
	$(call flat_timing_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),constraints/bateleur_dsa/$(firstword $(subst _, ,$*)).sdc,$(SLICE_DIR)/final.spef,$(@D)) \
	  || { grep -m 1 -E '^(Error|\[ERROR)' $(@D)/$*.log; exit 1; }

# A run that stops leaves no result, and the summary fails it.
.PHONY: flat-timing flat-timing-test
flat-timing: $(FLAT_INPUTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) $(FLAT_RESULTS) || true
	$(PYTHON) scripts/flat_timing_summary.py --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)"

# FLAT TIMING SEEN TO FAIL
# Flat timing must refuse the top when the slice's parasitics are missing,
# and when the core clock is tightened from 943 to 600 ps.
FLAT_TEST_DIR := $(BUILD)/flat_timing_test
flat-timing-test: $(FLAT_INPUTS)
	@rm -rf $(FLAT_TEST_DIR)
	@mkdir -p $(FLAT_TEST_DIR)/missing $(FLAT_TEST_DIR)/tight
	$(call flat_timing_run,func,slow,constraints/bateleur_dsa/func.sdc,$(FLAT_TEST_DIR)/missing/dsa_slice.spef,$(FLAT_TEST_DIR)/missing) || true
	! $(PYTHON) scripts/flat_timing_summary.py --dir $(FLAT_TEST_DIR)/missing --modes func --corners slow \
	  > $(FLAT_TEST_DIR)/missing/summary.log
	grep -q '^FAIL func_slow: .*dsa_slice.spef is missing' $(FLAT_TEST_DIR)/missing/summary.log
	$(call flat_timing_run,func,slow,tests/cases/flat_timing_tight_clock.sdc,$(SLICE_DIR)/final.spef,$(FLAT_TEST_DIR)/tight)
	! $(PYTHON) scripts/flat_timing_summary.py --dir $(FLAT_TEST_DIR)/tight --modes func --corners slow \
	  > $(FLAT_TEST_DIR)/tight/summary.log
	grep -q '^FAIL func_slow: setup -' $(FLAT_TEST_DIR)/tight/summary.log
	@echo "flat-timing-test: the missing slice parasitics and the tightened clock were refused"
