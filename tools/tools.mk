FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_EXE ?= gatesyn
EQCHECK_EXE ?= eqcheck
PICTURE_EXE ?= openroad
# Placement and routing depend on the thread count, so it is fixed for every run.
THREADS := 8

TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(TOOLS)/..)
BUILD := $(ROOT)/build
# Every synthesis and layout stage of both levels runs alone, under one lock, whatever make's -j, so
# that each has its THREADS to itself.
STAGE := LAYOUT_LOCK=$(BUILD)/layout.lock $(TOOLS)/stage.sh
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

PLANE_SDC ?= $(ROOT)/constraints/plane_flow.sdc
SLICE_SDC ?= $(ROOT)/constraints/slice_flow.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
sdc_files = $(sort $(wildcard $(ROOT)/constraints/$(1)*.sdc))

RTL_FILES = $(sort $(wildcard $(ROOT)/rtl/*.v))

# libraries of the threshold flavours that the layout uses, at one corner (SS, TT or FF)
config_value = $(shell sed -n 's/^export $(2) *= *//p' $(ROOT)/flow/$(1)/config.mk)
corner_libs = $(foreach vt,$(call config_value,$(1),ASAP7_USE_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
slow_libs = $(call corner_libs,$(1),SS)

# synthesis
# DFFHQx4 has no scan twin, and the flop swap wants every flop to have one.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
PLANE_LIBS = $(call slow_libs,plane) $(LIB_DIR)/fakeregfile_128x64.lib
SLICE_LIBS = $(call slow_libs,slice) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# $(1) level, $(2) top, $(3) constraints, $(4) libraries, $(5) sources, $(6) black boxes
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	@SYNTH_LIBS="$(4)" SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BOXES="$(6)" \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(STAGE) $(BUILD)/$(1)/stamps/synth $(BUILD)/$(1)/synth/$(2).v \
	  $(TOOLS)/synth.tcl $(call sdc_files,$(1)) $(4) $(5) -- \
	  sh -c '$(SYNTH_EXE) $(TOOLS)/synth.tcl $(2) $(BUILD)/$(1)/synth $(3) $(5) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }'
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/$(1)/synth/synth.log || true
endef

.PHONY: synth-plane synth-slice
synth-plane:
	$(call synthesize,plane,xbar_plane,$(PLANE_SDC),$(PLANE_LIBS),$(RTL_FILES))

synth-slice:
	$(call synthesize,slice,xbar_slice,$(SLICE_SDC),$(SLICE_LIBS),$(RTL_FILES),xbar_plane)

# layout
# Each stage of the flow runs alone (its do- target) once the content of its inputs has changed.
# The netlist comes from synthesis above, so make must not rebuild the flow's own. The steps that
# copy a stage's results are goals of their own, which a make with jobs would start before the stage
# ends, so the flow's make runs serially (-j1) and leaves the jobserver of the make above it.
orfs_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/flow FLOW_VARIANT=base OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(2) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

# every stage reads the libraries of both corners
LIBRARY_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES

# $(1) level, $(2) stage, $(3) what the stage starts from, $(4) scripts, $(5) settings, $(6) constraints,
# $(7) steps that only copy its result, $(8) its last result if not the stage's database,
# $(9) environment of the run
define flow_stage
	@$(STAGE) $(BUILD)/$(1)/stamps/$(2) $(if $(8),$(8),$(call orfs_results,$(1))/$(2).odb) \
	  --config $(ROOT)/flow/$(1)/config.mk --vars "$(LIBRARY_SETTINGS) $(5)" \
	  $(3) $(4) -- \
	  sh -c '$(if $(9),$(9) )$(call orfs,$(1),$(6)) do-$(2) $(7) > $(BUILD)/$(1)/flow/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/flow/$(2).log; exit 1; }'
endef

SCRIPTS = $(FLOW_HOME)/scripts
FLOW = $(ROOT)/flow
PLACE_SETTINGS = MACRO_PLACE_HALO PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  GLOBAL_PLACEMENT_ARGS
# fences of register groups, where a level has them
FENCE_SETTINGS = PRE_GLOBAL_PLACE_TCL XPORT_FENCE BANK_FLAG_GAP EGRESS_READ_FENCE INGRESS_INPUT_FENCE EGRESS_OUTPUT_FENCE

# views of the blocks that a level holds; every stage reads them, so the first stage hashes them
PLANE_VIEWS = $(BUILD)/plane/views
BLOCK_VIEWS_slice = $(PLANE_VIEWS)/xbar_plane.lef $(PLANE_VIEWS)/xbar_plane_ss.lib $(PLANE_VIEWS)/xbar_plane_ff.lib

# $(1) level, $(2) top, $(3) constraints
define place_to_global
	@mkdir -p $(call orfs_results,$(1)) $(BUILD)/$(1)/stamps
	@cmp -s $(BUILD)/$(1)/synth/$(2).v $(call orfs_results,$(1))/1_2_yosys.v \
	  || cp $(BUILD)/$(1)/synth/$(2).v $(call orfs_results,$(1))/1_2_yosys.v
	@echo "source $(3)" > $(call orfs_results,$(1))/1_2_yosys.sdc
	$(call flow_stage,$(1),1_synth,$(BUILD)/$(1)/synth/$(2).v $(BLOCK_VIEWS_$(1)),$(call sdc_files,$(1)) $(SCRIPTS)/synth_odb.tcl,ASAP7_USE_VT ADDITIONAL_LEFS ADDITIONAL_LIBS,$(3))
	$(call flow_stage,$(1),2_1_floorplan,$(BUILD)/$(1)/stamps/1_synth,$(SCRIPTS)/floorplan.tcl $(FLOW)/dont_use.tcl $(FLOW)/$(1)/pins.tcl $(FLOW)/scan_swap.tcl $(wildcard $(FLOW)/$(1)/post_floorplan.tcl) $(if $(wildcard $(FLOW)/$(1)/post_floorplan.tcl),$(FLOW)/share_ties.tcl),DIE_AREA CORE_AREA NOTCH INGRESS_STRIP PIN_LAYER PIN_SLOTS INGRESS_LAYER EGRESS_LAYER TEST_LAYER SCAN_EXCLUDE DONT_USE_CELLS POST_FLOORPLAN_TCL,$(3))
	$(call flow_stage,$(1),2_2_floorplan_macro,$(BUILD)/$(1)/stamps/2_1_floorplan,$(SCRIPTS)/macro_place.tcl $(FLOW)/$(1)/macros.tcl,BANK_CHANNEL PLANE_CHANNEL SPINE_HEIGHT MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y,$(3))
	$(call flow_stage,$(1),2_3_floorplan_tapcell,$(BUILD)/$(1)/stamps/2_2_floorplan_macro,$(SCRIPTS)/tapcell.tcl $(FLOW)/tapcell.tcl,MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y ROW_MIN_WIDTH,$(3))
	$(call flow_stage,$(1),2_4_floorplan_pdn,$(BUILD)/$(1)/stamps/2_3_floorplan_tapcell,$(SCRIPTS)/pdn.tcl $(FLOW)/$(1)/grid.tcl $(wildcard $(FLOW)/$(1)/bumps.csv),TOP_SUPPLY_LAYER,$(3),do-2_floorplan do-2_floorplan.sdc)
	$(call flow_stage,$(1),3_1_place_gp_skip_io,$(BUILD)/$(1)/stamps/2_4_floorplan_pdn,$(SCRIPTS)/global_place_skip_io.tcl,,$(3),do-3_2_place_iop)
	$(call flow_stage,$(1),3_3_place_gp,$(BUILD)/$(1)/stamps/3_1_place_gp_skip_io,$(SCRIPTS)/global_place.tcl $(FLOW)/scan_stitch.tcl $(wildcard $(FLOW)/$(1)/place_groups.tcl),$(PLACE_SETTINGS) $(if $(wildcard $(FLOW)/$(1)/place_groups.tcl),$(FENCE_SETTINGS)) SCAN_PORT_BITS SCAN_PIN_EDGE SCAN_NO_CHAIN_END SCAN_EN_BUFFER SCAN_EN_FANOUT,$(3))
endef

# settings of a level's own that the stages with repair_design read
DESIGN_REPAIR_SETTINGS_slice = SLEW_MARGIN

# $(1) level, $(2) top, $(3) constraints
define place_level
$(call place_to_global,$(1),$(2),$(3))
	$(call flow_stage,$(1),3_4_place_resized,$(BUILD)/$(1)/stamps/3_3_place_gp,$(SCRIPTS)/resize.tcl $(wildcard $(FLOW)/$(1)/post_resize.tcl),$(DESIGN_REPAIR_SETTINGS_$(1)) $(if $(wildcard $(FLOW)/$(1)/post_resize.tcl),POST_RESIZE_TCL SETUP_SLACK_MARGIN),$(3))
	$(call flow_stage,$(1),3_5_place_dp,$(BUILD)/$(1)/stamps/3_4_place_resized,$(SCRIPTS)/detail_place.tcl,,$(3),do-3_place do-3_place.sdc)
endef

# placed database, DEF and netlist
# openroad can't read laypnr's database, so the DEF carries the layout to the pictures.
define write_views
	@mkdir -p $(BUILD)/$(1)/place
	@cp $(call orfs_results,$(1))/3_place.odb $(BUILD)/$(1)/place/$(2).odb
	@cp $(call orfs_results,$(1))/3_place.sdc $(BUILD)/$(1)/place/$(2).sdc
	@cd $(BUILD)/$(1)/place && PLACE_DB=$(2).odb PLACE_DEF=$(2).def PLACE_NETLIST=$(2).v \
	  $(PNR_EXE) -exit -no_splash $(TOOLS)/write_views.tcl > write_views.log 2>&1 \
	  || { tail -20 write_views.log; exit 1; }
endef

.PHONY: place-plane place-slice plane-views
place-plane: synth-plane
	$(call place_level,plane,xbar_plane,$(PLANE_SDC))
	$(call write_views,plane,xbar_plane)

# clock tree, routing and GDS of the plane
REPAIR_SETTINGS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL
PLANE_FINAL = $(BUILD)/plane/final

.PHONY: cts-plane route-plane final-plane
cts-plane: place-plane
	$(call flow_stage,plane,4_1_cts,$(BUILD)/plane/stamps/3_5_place_dp,$(SCRIPTS)/cts.tcl $(FLOW)/plane/pre_clock_tree.tcl $(FLOW)/clock_gate_clone.tcl $(FLOW)/plane/post_clock_tree.tcl $(FLOW)/scan_enable_tree.tcl $(call sdc_files,plane),PRE_CTS_TCL POST_CTS_TCL CLOCK_TREE_SDC CLOCK_WIRE_LAYER BANK_CHANNEL BANK_CLOCK_GATE BANK_CLOCK_GATE_MASTER CTS_ARGS SKIP_CTS_REPAIR_TIMING $(REPAIR_SETTINGS),$(PLANE_SDC),do-4_cts)

route-plane: cts-plane
	$(call flow_stage,plane,5_1_grt,$(BUILD)/plane/stamps/4_1_cts,$(SCRIPTS)/global_route.tcl $(FLOW)/plane/global_route.tcl,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS),$(PLANE_SDC))
	$(call flow_stage,plane,5_2_route,$(BUILD)/plane/stamps/5_1_grt,$(SCRIPTS)/detail_route.tcl $(FLOW)/fill.tcl,PRE_DETAIL_ROUTE_TCL FILL_CELLS,$(PLANE_SDC))
	$(call flow_stage,plane,5_3_fillcell,$(BUILD)/plane/stamps/5_2_route,$(SCRIPTS)/fillcell.tcl,FILL_CELLS,$(PLANE_SDC),do-5_route do-5_route.sdc)

# final database, DEF and GDS; the synthesized netlist stays where synthesis left it
final-plane: route-plane
	$(call flow_stage,plane,6_1_fill,$(BUILD)/plane/stamps/5_3_fillcell,$(SCRIPTS)/density_fill.tcl $(SCRIPTS)/final_report.tcl,GDS_ALLOW_EMPTY,$(PLANE_SDC),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(call orfs_results,plane)/6_final.gds)
	@mkdir -p $(PLANE_FINAL)
	@for kind in odb def v sdc gds; do cmp -s $(call orfs_results,plane)/6_final.$$kind $(PLANE_FINAL)/xbar_plane.$$kind \
	  || cp $(call orfs_results,plane)/6_final.$$kind $(PLANE_FINAL)/xbar_plane.$$kind; done

# clock tree, routing and GDS of the slice
SLICE_FINAL = $(BUILD)/slice/final

.PHONY: cts-slice route-slice final-slice
cts-slice: place-slice
	$(call flow_stage,slice,4_1_cts,$(BUILD)/slice/stamps/3_5_place_dp,$(SCRIPTS)/cts.tcl $(FLOW)/slice/pre_clock_tree.tcl $(FLOW)/clock_gate_clone.tcl $(FLOW)/slice/post_clock_tree.tcl $(FLOW)/scan_enable_tree.tcl $(call sdc_files,slice),PRE_CTS_TCL POST_CTS_TCL CLOCK_TREE_SDC CLOCK_WIRE_LAYER BANK_MASTER BANK_CLOCK_LEAD BANK_CLOCK_GATE BANK_CLOCK_GATE_MASTER CTS_ARGS SKIP_CTS_REPAIR_TIMING $(REPAIR_SETTINGS),$(SLICE_SDC),do-4_cts)

# Detailed routing starts only below an overflow of ROUTE_OVERFLOW tracks at the end of the global
# route stage, after its repairs, counted over the capacity that global routing leaves to detailed
# routing; a route that does not close ends at the deadline, ROUTE_DEADLINE seconds after it
# starts. The slice ends the stage at 60 tracks, which two floorplan fixes did not take to none
# (runs/21-slice-route-overflow.rst).
ROUTE_OVERFLOW = 75
ROUTE_DEADLINE = 3600
SLICE_GRT_LOG = $(BUILD)/slice/flow/5_1_grt.log
SLICE_GRT_REPORT = $(BUILD)/slice/flow/reports/asap7/slice/base/congestion_post_recover_power.rpt

route-slice: cts-slice
	$(call flow_stage,slice,5_1_grt,$(BUILD)/slice/stamps/4_1_cts,$(SCRIPTS)/global_route.tcl $(FLOW)/slice/global_route.tcl $(TOOLS)/router_settings.tcl,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS) $(DESIGN_REPAIR_SETTINGS_slice) GLOBAL_ROUTE_ARGS BANK_MASTER,$(SLICE_SDC),,,ROUTER_SETTINGS_TCL=$(TOOLS)/router_settings.tcl)
	@test -e $(SLICE_GRT_REPORT) || { echo "route-slice: no congestion report of the last global route"; exit 1; }; \
	first=$$(awk '/^Total / {print $$NF; exit}' $(SLICE_GRT_LOG)); \
	overflow=$$(awk '/congestion:/ {sub(/.*congestion:/, ""); total += $$1} END {print total + 0}' $(SLICE_GRT_REPORT)); \
	grep -E 'GRT-9011' $(SLICE_GRT_LOG) | head -1; \
	echo "route-slice: global route overflow $${first:-unknown} tracks at the first route, $$overflow where detailed routing starts"; \
	if [ "$$overflow" -ge $(ROUTE_OVERFLOW) ]; then \
	  mkdir -p $(BUILD)/slice/pictures; \
	  python3 $(ROOT)/scripts/overflow_map.py $(SLICE_GRT_REPORT) \
	    $(word 3,$(call config_value,slice,DIE_AREA)) $(lastword $(call config_value,slice,DIE_AREA)) \
	    $(BUILD)/slice/pictures/route_overflow.png 2 $(wordlist 1,2,$(call config_value,slice,NOTCH)); \
	  echo "route-slice: detailed routing wants under $(ROUTE_OVERFLOW) tracks"; \
	  exit 1; \
	fi
	$(call flow_stage,slice,5_2_route,$(BUILD)/slice/stamps/5_1_grt,$(SCRIPTS)/detail_route.tcl $(FLOW)/fill.tcl $(TOOLS)/routed_repair.tcl,PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN HOLD_SLACK_MARGIN FILL_CELLS $(DESIGN_REPAIR_SETTINGS_slice),$(SLICE_SDC),,,OR_ARGS="-deadline $$(($$(date +%s) + $(ROUTE_DEADLINE)))")
	@grep -i 'violation' $(BUILD)/slice/flow/5_2_route.log | tail -1 || true
	$(call flow_stage,slice,5_3_fillcell,$(BUILD)/slice/stamps/5_2_route,$(SCRIPTS)/fillcell.tcl,FILL_CELLS,$(SLICE_SDC),do-5_route do-5_route.sdc)

# final database, DEF and GDS, with the routed plane's GDS merged in
final-slice: route-slice
	$(call flow_stage,slice,6_1_fill,$(BUILD)/slice/stamps/5_3_fillcell $(PLANE_FINAL)/xbar_plane.gds,$(SCRIPTS)/density_fill.tcl $(SCRIPTS)/final_report.tcl,GDS_ALLOW_EMPTY ADDITIONAL_GDS,$(SLICE_SDC),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(call orfs_results,slice)/6_final.gds)
	@mkdir -p $(SLICE_FINAL)
	@for kind in odb def v sdc gds; do cmp -s $(call orfs_results,slice)/6_final.$$kind $(SLICE_FINAL)/xbar_slice.$$kind \
	  || cp $(call orfs_results,slice)/6_final.$$kind $(SLICE_FINAL)/xbar_slice.$$kind; done

# a routed level's abstract, and a timing view for each corner from a session of its own, without
# the driving cells; the slice's views hold each plane's view of the same corner
# $(1) level, $(2) top, $(3) library corner, $(4) view, $(5) libraries
define corner_view
	@VIEW_LIBS="$(5)" VIEW_DB=$(BUILD)/$(1)/final/$(2).odb \
	VIEW_TOP=$(2) VIEW_NAME=$(2)_$(4) VIEW_SDC=$(ROOT)/constraints/$(1).sdc \
	VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl VIEW_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	VIEW_LEF=$(if $(filter SS,$(3)),$(2).lef) VIEW_DIR=$(BUILD)/$(1)/views \
	$(STAGE) $(BUILD)/$(1)/stamps/views_$(4) $(BUILD)/$(1)/views/$(2)_$(4).lib \
	  $(BUILD)/$(1)/stamps/6_1_fill $(TOOLS)/block_views.tcl $(call sdc_files,$(1)) $(6) -- \
	  sh -c '$(PNR_EXE) -exit -no_splash $(TOOLS)/block_views.tcl > $(BUILD)/$(1)/views/views_$(4).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/views/views_$(4).log; exit 1; }'
endef

plane_view_libs = $(call corner_libs,plane,$(1)) $(LIB_DIR)/fakeregfile_128x64.lib
slice_view_libs = $(call corner_libs,slice,$(1)) $(LIB_DIR)/fakeregfile_64x64.lib $(PLANE_VIEWS)/xbar_plane_$(2).lib

.PHONY: views-plane views-slice
views-plane: final-plane
	@mkdir -p $(BUILD)/plane/views
	$(call corner_view,plane,xbar_plane,SS,ss,$(call plane_view_libs,SS))
	$(call corner_view,plane,xbar_plane,TT,tt,$(call plane_view_libs,TT))
	$(call corner_view,plane,xbar_plane,FF,ff,$(call plane_view_libs,FF))

views-slice: final-slice views-plane
	@mkdir -p $(BUILD)/slice/views
	$(call corner_view,slice,xbar_slice,SS,ss,$(call slice_view_libs,SS,ss),$(PLANE_VIEWS)/xbar_plane_ss.lib)
	$(call corner_view,slice,xbar_slice,TT,tt,$(call slice_view_libs,TT,tt),$(PLANE_VIEWS)/xbar_plane_tt.lib)
	$(call corner_view,slice,xbar_slice,FF,ff,$(call slice_view_libs,FF,ff),$(PLANE_VIEWS)/xbar_plane_ff.lib)

# the placed plane's abstract and slow timing view, without the driving cells, apart from the
# routed plane's views that the slice and sign-off read
PLANE_PLACED_VIEWS = $(BUILD)/plane/views_placed
plane-views: place-plane
	@mkdir -p $(PLANE_PLACED_VIEWS)
	@VIEW_LIBS="$(PLANE_LIBS)" VIEW_DB=$(BUILD)/plane/place/xbar_plane.odb VIEW_TOP=xbar_plane \
	VIEW_SDC=$(ROOT)/constraints/plane.sdc VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	VIEW_DIR=$(PLANE_PLACED_VIEWS) \
	$(STAGE) $(BUILD)/plane/stamps/views_placed $(PLANE_PLACED_VIEWS)/xbar_plane.lef \
	  $(BUILD)/plane/stamps/3_5_place_dp $(TOOLS)/block_views.tcl $(call sdc_files,plane) -- \
	  sh -c '$(PNR_EXE) -exit -no_splash $(TOOLS)/block_views.tcl > $(PLANE_PLACED_VIEWS)/views.log 2>&1 \
	    || { tail -20 $(PLANE_PLACED_VIEWS)/views.log; exit 1; }'

place-slice: synth-slice views-plane
	$(call place_level,slice,xbar_slice,$(SLICE_SDC))
	$(call write_views,slice,xbar_slice)

# static drop at the placed floorplan, default activity, memories and blocks at their counted power
# $(1) level, $(2) top, $(3) libraries, $(4) macro power, $(5) bump list
define ir_estimate
	@mkdir -p $(BUILD)/$(1)/ir
	@IR_LIBS="$(3)" IR_DB=$(BUILD)/$(1)/place/$(2).odb IR_SDC=$(ROOT)/constraints/$(1).sdc \
	IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_MACRO_POWER="$(4)" IR_BUMPS="$(5)" IR_VOLTAGE=0.63 \
	IR_OUT=$(BUILD)/$(1)/ir $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(ROOT)/flow/ir_estimate.tcl \
	  > $(BUILD)/$(1)/ir/ir.log 2>&1 || { tail -20 $(BUILD)/$(1)/ir/ir.log; exit 1; }
	@grep -E "Supply voltage|Worstcase voltage|Average voltage|Average IR drop|Worstcase IR drop|Percentage drop" \
	  $(BUILD)/$(1)/ir/ir.log || true
endef

.PHONY: ir-plane ir-slice
ir-plane: place-plane
	$(call ir_estimate,plane,xbar_plane,$(PLANE_LIBS),$(call config_value,plane,IR_MACRO_POWER),)

ir-slice: place-slice
	$(call ir_estimate,slice,xbar_slice,$(SLICE_LIBS) $(PLANE_VIEWS)/xbar_plane_ss.lib,$(call config_value,slice,IR_MACRO_POWER),$(ROOT)/flow/slice/bumps.csv)

# global-route overflow of a placed level
.PHONY: congestion-slice
congestion-slice: place-slice
	@mkdir -p $(BUILD)/slice/route
	@ROUTE_DB=$(BUILD)/slice/place/xbar_slice.odb ROUTE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	ROUTE_OUT=$(BUILD)/slice/route GLOBAL_ROUTE_TCL=$(ROOT)/flow/slice/global_route.tcl MIN_ROUTING_LAYER=$(call config_value,slice,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,slice,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call config_value,slice,MIN_CLK_ROUTING_LAYER) \
	BANK_MASTER=$(call config_value,slice,BANK_MASTER) \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) $(ROOT)/flow/congestion.tcl > $(BUILD)/slice/route/route.log 2>&1 \
	  || { tail -20 $(BUILD)/slice/route/route.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/slice/route/route.log
	@mkdir -p $(BUILD)/slice/pictures
	@python3 $(ROOT)/scripts/overflow_map.py $(BUILD)/slice/route/congestion.rpt \
	  $(word 3,$(call config_value,slice,DIE_AREA)) $(lastword $(call config_value,slice,DIE_AREA)) \
	  $(BUILD)/slice/pictures/overflow.png 2 $(wordlist 1,2,$(call config_value,slice,NOTCH))

# pictures of the placed levels
PLANE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef
SLICE_LEFS = $(PLANE_LEFS) $(LEF_DIR)/fakeregfile_64x64.lef $(PLANE_VIEWS)/xbar_plane.lef

# $(1) level, $(2) top, $(3) LEF files
define pictures
	@mkdir -p $(BUILD)/$(1)/pictures
	@PICTURE_LEFS="$(3)" PICTURE_DEF=$(BUILD)/$(1)/place/$(2).def PICTURE_DIR=$(BUILD)/$(1)/pictures \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit $(ROOT)/flow/picture.tcl \
	  > $(BUILD)/$(1)/pictures/pictures.log 2>&1 || { tail -20 $(BUILD)/$(1)/pictures/pictures.log; exit 1; }
endef

.PHONY: pictures-plane pictures-slice
pictures-plane: place-plane
	$(call pictures,plane,xbar_plane,$(PLANE_LEFS))

pictures-slice: place-slice
	$(call pictures,slice,xbar_slice,$(SLICE_LEFS))

# the slice's last routed database, whose final report may have stopped
.PHONY: pictures-slice-routed
pictures-slice-routed:
	@mkdir -p $(BUILD)/slice/pictures_routed
	@PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(call orfs_results,slice)/6_final.def \
	PICTURE_DIR=$(BUILD)/slice/pictures_routed QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit \
	  $(ROOT)/flow/picture.tcl > $(BUILD)/slice/pictures_routed/pictures.log 2>&1 \
	  || { tail -20 $(BUILD)/slice/pictures_routed/pictures.log; exit 1; }

# bump list of the slice, from its outline
.PHONY: bumps
bumps:
	tclsh $(ROOT)/flow/slice/bumps.tcl $(ROOT)/flow/slice/config.mk > $(ROOT)/flow/slice/bumps.csv

# equivalence of the last netlist of the plane flow with the RTL
# $(1) database, $(2) work folder
define eqcheck_plane
	@EQ_LIBS="$(PLANE_LIBS)" EQ_SCAN_OUT=scan_out EQ_SCAN_ENABLE=scan_en EQ_CLOCKS=clk \
	PNR_EXE=$(PNR_EXE) SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) EQ_THREADS=$(THREADS) \
	bash $(TOOLS)/eqcheck.sh xbar_plane $(1) $(BUILD)/plane/synth/stages $(2) -- $(RTL_FILES)
endef

.PHONY: eqcheck-plane
eqcheck-plane: place-plane
	$(call eqcheck_plane,$(BUILD)/plane/place/xbar_plane.odb,$(BUILD)/plane/eqcheck)

# floorplan and scan rules on a placed or final level
# $(1) level, $(2) database, $(3) extra settings
check_log = $(BUILD)/$(1)/check_$(notdir $(patsubst %/,%,$(dir $(2)))).log
define check_floorplan
	@CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_CONFIG=$(ROOT)/flow/$(1)/config.mk $(3) \
	$(PNR_EXE) -exit -no_splash $(ROOT)/scripts/check_floorplan.tcl > $(call check_log,$(1),$(2)) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|SKIP)|failed$$' $(call check_log,$(1),$(2)); exit $$status
endef

.PHONY: check-plane check-slice
check-plane: place-plane
	$(call check_floorplan,plane,$(BUILD)/plane/place/xbar_plane.odb)

check-slice: place-slice
	$(call check_floorplan,slice,$(BUILD)/slice/place/xbar_slice.odb)

.PHONY: check-final-plane check-final-slice
check-final-plane: final-plane
	$(call check_floorplan,plane,$(PLANE_FINAL)/xbar_plane.odb)

check-final-slice: final-slice
	$(call check_floorplan,slice,$(SLICE_FINAL)/xbar_slice.odb)

# continuous integration: the plane through global placement, its checks and its equivalence, and
# the DEF of that placement for the early sign-off
CI_DB = $(call orfs_results,plane)/3_3_place_gp.odb
CI_DEF = $(BUILD)/plane/ci/xbar_plane.def
.PHONY: ci-flow
ci-flow: synth-plane
	$(call place_to_global,plane,xbar_plane,$(PLANE_SDC))
	@mkdir -p $(BUILD)/plane/ci
	@CI_LIBS="$(PLANE_LIBS)" CI_DB=$(CI_DB) CI_SDC=$(PLANE_SDC) \
	$(PNR_EXE) -exit -no_splash $(ROOT)/flow/ci_checks.tcl > $(BUILD)/plane/ci/checks.log 2>&1; \
	status=$$?; \
	if grep -E 'STA-[0-9]+.*(not found|does nothing)|unconstrained endpoint|FAULT' $(BUILD)/plane/ci/checks.log; then \
	  echo "ci-flow: constraint, macro or supply faults above"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/plane/ci/checks.log; exit 1; fi; \
	grep -E '^(macros|faults):' $(BUILD)/plane/ci/checks.log
	$(call check_floorplan,plane,$(CI_DB),CHECK_GLOBAL=1)
	$(call eqcheck_plane,$(CI_DB),$(BUILD)/plane/ci/eqcheck)
	@cd $(BUILD)/plane/ci && PLACE_DB=$(CI_DB) PLACE_DEF=$(CI_DEF) PLACE_NETLIST=xbar_plane.v \
	  $(PNR_EXE) -exit -no_splash $(TOOLS)/write_views.tcl > write_views.log 2>&1 \
	  || { tail -20 write_views.log; exit 1; }
	@test -s $(CI_DEF) && echo "ci-flow: wrote $(CI_DEF)"

# setup slack of each placed level in func and mbist, by the constraints of the mode
# The placer's own timer reads the DEF: OpenSTA prices the plane's clock tree from the slew of the
# unbuilt clock net, which put the plane's registers 4.3 ns late.
PLANE_TIMING_LIBS = $(call slow_libs,plane) $(LIB_DIR)/fakeregfile_128x64.lib
SLICE_TIMING_LIBS = $(call slow_libs,slice) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib \
  $(PLANE_VIEWS)/xbar_plane_ss.lib

# $(1) level, $(2) top, $(3) libraries, $(4) LEFs, $(5) mode
define placed_timing
	@mkdir -p $(BUILD)/$(1)/timing
	@TIMING_LIBS="$(3)" TIMING_LEFS="$(4)" TIMING_DEF=$(BUILD)/$(1)/place/$(2).def TIMING_MODE=$(5) \
	TIMING_SDC="$(ROOT)/constraints/$(1)_drivers.sdc $(ROOT)/constraints/$(1).sdc" \
	TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(PNR_EXE) -no_splash -exit -threads $(THREADS) $(ROOT)/scripts/placed_timing.tcl \
	  > $(BUILD)/$(1)/timing/$(5).txt 2>&1 || { tail -20 $(BUILD)/$(1)/timing/$(5).txt; exit 1; }
	@grep '^mode' $(BUILD)/$(1)/timing/$(5).txt || { tail -20 $(BUILD)/$(1)/timing/$(5).txt; exit 1; }
endef

.PHONY: placed-timing-plane placed-timing-slice
placed-timing-plane: place-plane
	$(call placed_timing,plane,xbar_plane,$(PLANE_TIMING_LIBS),$(PLANE_LEFS),func)
	$(call placed_timing,plane,xbar_plane,$(PLANE_TIMING_LIBS),$(PLANE_LEFS),mbist)

placed-timing-slice: place-slice
	$(call placed_timing,slice,xbar_slice,$(SLICE_TIMING_LIBS),$(SLICE_LEFS),func)
	$(call placed_timing,slice,xbar_slice,$(SLICE_TIMING_LIBS),$(SLICE_LEFS),mbist)

# simulation checks on netlists and RTL, in four states
SIM_EXE ?= poppy
SIM_THREADS ?= 4
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_SETTINGS = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) \
  CELL_MODELS="$(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)" \
  GATE_MODEL=$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v MEMORY_MODELS="$(wildcard $(ROOT)/models/*.v)" \
  SCAN_LEFS="$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef"

# scan shift through every chain of a level's final netlist; the slice's planes are the final plane
SLICE_SCAN_NETLIST ?= $(SLICE_FINAL)/xbar_slice.v
.PHONY: scan-shift-plane scan-shift-slice scan-shift-faults
scan-shift-plane: final-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/scan_shift.sh plane $(PLANE_FINAL)/xbar_plane.v

scan-shift-slice: final-slice final-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/scan_shift.sh slice $(SLICE_SCAN_NETLIST) $(PLANE_FINAL)/xbar_plane.v

# the check must fail on a plane with two chains crossed, and on one with a flip-flop out of shift
scan-shift-faults: final-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/scan_shift.sh plane $(PLANE_FINAL)/xbar_plane.v --fault swap
	@$(SIM_SETTINGS) bash $(TOOLS)/scan_shift.sh plane $(PLANE_FINAL)/xbar_plane.v --fault enable

# no control output unknown after the reset, in the RTL, the synthesized and the final netlist
.PHONY: xcheck-plane xcheck-slice xcheck-faults xcheck-final-plane xcheck-final-slice
xcheck-plane: synth-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh plane rtl
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh plane synth

xcheck-slice: synth-slice synth-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh slice rtl
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh slice synth

xcheck-final-plane: final-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh plane final

xcheck-final-slice: final-slice final-plane
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh slice final

# the check must fail on RTL copies with a control register that has lost its reset
xcheck-faults:
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh plane rtl --patch $(ROOT)/tests/cases/xcheck_plane_valid_no_reset.patch
	@$(SIM_SETTINGS) bash $(TOOLS)/xcheck.sh slice rtl --patch $(ROOT)/tests/cases/xcheck_egress_sop_no_reset.patch

# tdo at the slice's ports against a model of the TAP, in every state, from three seeds
TAP_SEEDS ?= 1 2 3
.PHONY: tap-ports tap-ports-faults
tap-ports:
	@$(SIM_SETTINGS) bash $(TOOLS)/tap_ports.sh $(TAP_SEEDS)

# the check must fail on an RTL copy whose TAP drives tdo high outside the shift states
tap-ports-faults:
	@$(SIM_SETTINGS) bash $(TOOLS)/tap_ports.sh --patch $(ROOT)/tests/cases/tap_tdo_idle_high.patch $(TAP_SEEDS)

# static drop at 1.25 times the workload's peak power, from the instance power of a sign-off run on
# the same DEF: the level's whole run, or one with --only power
# OpenROAD's analyze_power_grid gave the routed plane a 121 mV drop with every instance at zero power,
# where laypnr's gives none, so laypnr runs the script.
IR_SCALE = 1.25
# the typical corner, at which sign-off counts the workload's power
IR_SUPPLY = 0.7
IR_THREADS = 4
PLANE_POWER_RUN ?= $(BUILD)/signoff/plane
SLICE_POWER_RUN ?= $(BUILD)/signoff/slice
PLANE_IR_OUT ?= $(BUILD)/plane/ir_peak

# $(1) level, $(2) DEF, $(3) LEF files, $(4) power run, $(5) bump list, $(6) blocks as MASTER=RUN, $(7) output folder
define ir_peak
	@mkdir -p $(7)
	@python3 $(ROOT)/scripts/ir_figures.py power --limits $(ROOT)/signoff/$(1).limits.toml --scale $(IR_SCALE) \
	  --layout $(2) $(addprefix --block ,$(6)) $(if $(IR_INSTANCES),--instances $(IR_INSTANCES)) \
	  --out $(7)/power.tsv $(4)
	@IR_LIBS="$(call corner_libs,$(1),TT)" IR_LEFS="$(3)" IR_DEF=$(2) IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	IR_POWER=$(7)/power.tsv IR_SUPPLY=$(IR_SUPPLY) IR_BUMPS="$(5)" IR_OUT=$(7) \
	$(PNR_EXE) -exit -no_splash -threads $(IR_THREADS) $(ROOT)/scripts/ir_peak.tcl > $(7)/ir.log 2>&1 \
	  || { grep -v STA-1212 $(7)/ir.log | tail -5; exit 1; }
	@python3 $(ROOT)/scripts/ir_figures.py report --limits $(ROOT)/signoff/$(1).limits.toml --supply $(IR_SUPPLY) \
	  --scale $(IR_SCALE) $(7)
endef

.PHONY: ir-peak-plane ir-peak-slice
ir-peak-plane: final-plane
	$(call ir_peak,plane,$(PLANE_FINAL)/xbar_plane.def,$(PLANE_LEFS),$(PLANE_POWER_RUN),,,$(PLANE_IR_OUT))

# the routed slice, with each plane at its own run's power
SLICE_IR_DEF ?= $(BUILD)/slice/final/xbar_slice.def
SLICE_IR_LEFS ?= $(SLICE_LEFS:$(BUILD)/plane/views_placed/%=$(BUILD)/plane/views/%)
ir-peak-slice:
	$(call ir_peak,slice,$(SLICE_IR_DEF),$(SLICE_IR_LEFS),$(SLICE_POWER_RUN),$(ROOT)/flow/slice/bumps.csv,xbar_plane=$(PLANE_POWER_RUN),$(BUILD)/slice/ir_peak)

# the routed slice with each plane's own cells and supply wiring in place of its abstract, each cell at
# its own level's run's power, against the two levels' shares added
PLANE_FLAT_DEF ?= $(PLANE_FINAL)/xbar_plane.def
SLICE_FLAT_IR_OUT ?= $(BUILD)/slice/ir_flat
.PHONY: ir-flat-slice
ir-flat-slice:
	@mkdir -p $(SLICE_FLAT_IR_OUT)
	@python3 $(ROOT)/scripts/ir_figures.py power --limits $(ROOT)/signoff/slice.limits.toml --scale $(IR_SCALE) \
	  --layout $(SLICE_IR_DEF) --out $(SLICE_FLAT_IR_OUT)/slice_power.tsv $(SLICE_POWER_RUN)
	@python3 $(ROOT)/scripts/ir_figures.py power --limits $(ROOT)/signoff/plane.limits.toml --scale $(IR_SCALE) \
	  --layout $(PLANE_FINAL)/xbar_plane.def --out $(SLICE_FLAT_IR_OUT)/plane_power.tsv $(PLANE_POWER_RUN)
	@python3 $(ROOT)/scripts/flat_def.py --block xbar_plane --block-def $(PLANE_FLAT_DEF) $(addprefix --lef ,$(SLICE_IR_LEFS)) \
	  --top-power $(SLICE_FLAT_IR_OUT)/slice_power.tsv --block-power $(SLICE_FLAT_IR_OUT)/plane_power.tsv \
	  --power-out $(SLICE_FLAT_IR_OUT)/power.tsv $(SLICE_IR_DEF) $(SLICE_FLAT_IR_OUT)/xbar_slice_flat.def
	@IR_LIBS="$(call corner_libs,slice,TT)" IR_LEFS="$(SLICE_IR_LEFS)" IR_DEF=$(SLICE_FLAT_IR_OUT)/xbar_slice_flat.def \
	IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_POWER=$(SLICE_FLAT_IR_OUT)/power.tsv IR_SUPPLY=$(IR_SUPPLY) \
	IR_BUMPS=$(ROOT)/flow/slice/bumps.csv IR_OUT=$(SLICE_FLAT_IR_OUT) \
	$(PNR_EXE) -exit -no_splash -threads $(IR_THREADS) $(ROOT)/scripts/ir_peak.tcl > $(SLICE_FLAT_IR_OUT)/ir.log 2>&1 \
	  || { grep -v STA-1212 $(SLICE_FLAT_IR_OUT)/ir.log | tail -5; exit 1; }
	@python3 $(ROOT)/scripts/ir_figures.py report --limits $(ROOT)/signoff/slice.limits.toml \
	  --limits $(ROOT)/signoff/plane.limits.toml --supply $(IR_SUPPLY) --scale $(IR_SCALE) \
	  $(addprefix --group u_plane,$(addsuffix /,0 1 2 3)) $(SLICE_FLAT_IR_OUT)
