# Cardamom-XBAR: a four-plane buffered-crossbar slice

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := plane slice

.PHONY: all ci test function early signoff doc-pictures handoff

all: handoff

include tools/tools.mk
include model/model.mk

# sign-off of the sources: lock, design description, testbench, coverage and mutants
function: $(LEVELS:%=function-%)

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/$*-function

# constraints and taps before routing
early: early-plane early-slice

early-plane: ci-flow
	$(SIGNOFF) run signoff/plane.toml --early $(CI_DEF) -j $(SIGNOFF_CORES) --out build/ci/plane-early

early-slice: synth-slice
	$(SIGNOFF) run signoff/slice.toml --early build/slice/synth/xbar_slice.v -j $(SIGNOFF_CORES) --out build/ci/slice-early

# what continuous integration runs on every landing
ci: function ci-flow early tap-ports tap-ports-faults
test: ci

# development unit benches, outside ci, with the clock gate model of the four-state check
UNIT_BENCHES = run_test_units run_egress run_plane run_slice_smoke
.PHONY: unit
unit:
	@status=0; for bench in $(UNIT_BENCHES); do \
	  $(filter GATE_MODEL=%,$(SIM_SETTINGS)) sh tests/unit/$$bench.sh || { echo "FAIL $$bench"; status=1; }; \
	done; exit $$status

# every check at every level: the sign-off of the plane, then of the slice, then the project's own
# scripts on the final layouts and netlists
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_SCRIPTS = check-final-plane check-final-slice scan-shift-plane scan-shift-slice \
  xcheck-final-plane xcheck-final-slice flat-timing-plane flat-timing-slice slvt-plane slvt-slice \
  utilization-plane channels-slice ir-peak-plane ir-peak-slice ir-flat-slice clock-tree-plane clock-tree-slice \
  clock-gates-plane clock-gates-slice power-units-plane power-units-slice
.PHONY: signoff signoff-plane signoff-slice
signoff: signoff-plane signoff-slice $(SIGNOFF_SCRIPTS)

signoff-plane: views-plane
	$(SIGNOFF) run signoff/plane.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/plane

# one whole sign-off at a time
signoff-slice: views-plane final-slice signoff-plane
	$(SIGNOFF) run signoff/slice.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/slice

# Under make signoff the scripts wait for both runs, since the drop scripts read their instance power.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(SIGNOFF_SCRIPTS): signoff-slice
endif

# the pictures in doc/pictures, copied from the layout pictures of the last placement, and the
# routed slice with its cells coloured by unit
doc-pictures: pictures-plane pictures-slice congestion-slice picture-slice-units
	cp build/plane/pictures/small.png doc/pictures/plane_placed.png
	cp build/slice/pictures/small.png doc/pictures/slice_placed.png
	cp build/slice/pictures/overflow.png doc/pictures/slice_overflow.png

.PHONY: picture-slice-units
picture-slice-units: final-slice views-plane
	python3 scripts/slice_picture.py $(SLICE_FINAL)/xbar_slice.def $(SLICE_FINAL)/xbar_slice.v \
	  doc/pictures/slice_units.png $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/fakeregfile_64x64.lef $(PLANE_VIEWS)/xbar_plane.lef

# physical figures of both levels, from the DEFs and final netlists
OPENROAD ?= openroad
STA ?= sta
FIGURE_THREADS := 4
PLANE_DEF = $(BUILD)/plane/final/xbar_plane.def
PLANE_NETLIST ?= $(BUILD)/plane/final/xbar_plane.v
PLANE_SPEF = $(BUILD)/plane/parasitics/xbar_plane.spef
SLICE_FINAL = $(BUILD)/slice/final
# the routed slice
SLICE_DEF ?= $(SLICE_FINAL)/xbar_slice.def
SLICE_SPEF = $(BUILD)/slice/parasitics/xbar_slice.spef
ROUTED_SLICE_LEFS = $(SLICE_LEFS:$(BUILD)/plane/views_placed/%=$(BUILD)/plane/views/%)
FIGURE_LEFS = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: slvt-plane slvt-slice utilization-plane channels-slice
slvt-plane: final-plane
	python3 scripts/def_figures.py vt --limit 32 $(PLANE_DEF) $(PLANE_LEFS) $(FIGURE_LEFS)

slvt-slice: final-slice
	python3 scripts/def_figures.py vt --limit 32 $(SLICE_DEF) $(ROUTED_SLICE_LEFS) $(FIGURE_LEFS)

# the rule of the floorplan check: 54% within 4 points
utilization-plane: final-plane
	python3 scripts/def_figures.py utilization --config flow/plane/config.mk --target 54 --tolerance 4 \
	  $(PLANE_DEF) $(PLANE_LEFS)

channels-slice: final-slice
	python3 scripts/def_figures.py channels --config flow/slice/config.mk --block xbar_plane --limit 12 \
	  $(SLICE_DEF) $(ROUTED_SLICE_LEFS)

# parasitics of a routed level, one set for every corner, extracted again only when the DEF changes
# $(1) DEF, $(2) LEF files, $(3) SPEF
define extract
	@mkdir -p $(dir $(3))
	@digest=$$(sha256sum < $(1)); \
	if [ -s $(3) ] && [ "$$(cat $(3).def.sha256 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(notdir $(3)): DEF unchanged, kept"; \
	else \
	  EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(1) EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_SPEF=$(3) \
	  $(OPENROAD) -no_splash -exit -threads $(FIGURE_THREADS) scripts/extract_parasitics.tcl \
	    > $(dir $(3))extract.log 2>&1 || { tail -20 $(dir $(3))extract.log; exit 1; }; \
	  echo "$$digest" > $(3).def.sha256; \
	fi
endef

.PHONY: spef-plane spef-slice
spef-plane: final-plane
	$(call extract,$(PLANE_DEF),$(PLANE_LEFS),$(PLANE_SPEF))

spef-slice: views-plane
	$(call extract,$(SLICE_FINAL)/xbar_slice.def,$(ROUTED_SLICE_LEFS),$(SLICE_SPEF))

# what chip integration takes of each level: GDS, abstract, a timing view for each corner, the
# final netlist, parasitics and plain constraints of every mode and corner
HANDOFF = $(BUILD)/handoff
handoff: views-plane views-slice spef-plane spef-slice handoff-sdc-plane handoff-sdc-slice
	@set -e; for level in plane slice; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final/xbar_$$level.gds $(BUILD)/$$level/final/xbar_$$level.v $(HANDOFF)/$$level/; \
	  python3 scripts/lef_outline.py --die "$$(sed -n 's/^export DIE_AREA *= *//p' flow/$$level/config.mk)" \
	    $(BUILD)/$$level/views/xbar_$$level.lef $(HANDOFF)/$$level/xbar_$$level.lef; \
	  cp $(BUILD)/$$level/views/xbar_$${level}_ss.lib \
	    $(BUILD)/$$level/views/xbar_$${level}_tt.lib $(BUILD)/$$level/views/xbar_$${level}_ff.lib $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/parasitics/xbar_$$level.spef $(HANDOFF)/$$level/; \
	  rm -f $(HANDOFF)/$$level/*.sdc; \
	  cp $(BUILD)/$$level/handoff_sdc/*.sdc $(HANDOFF)/$$level/; \
	done
	@cp doc/integration.rst signoff/slice_bumps.toml flow/slice/bumps.csv $(HANDOFF)/slice/
	@ls -l $(HANDOFF)/plane $(HANDOFF)/slice

# Plain SDC of each mode and corner, written from the project's constraints on the final layout. The
# port budgets of constraints/*.sdc count from the clock arrival at the register nearest the mean, which
# the sign-off's procedures find in the session, so their numbers are taken once here.
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS = 4
lower = $(shell echo $(1) | tr A-Z a-z)

# the kit's sequential libraries with the clock gates read as sign-off reads them (scripts/icg_liberty.py)
GATE_LIB_DIR = $(BUILD)/liberty
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(GATE_LIB_DIR)/$(notdir $(basename $(lib:.gz=))).lib,$(lib)))
.PHONY: gate-liberty
gate-liberty:
	@for lib in $(sort $(foreach corner,$(HANDOFF_CORNERS),$(foreach lib,$(call corner_libs,slice,$(corner)),\
	    $(if $(findstring _SEQ_,$(lib)),$(lib))))); do \
	  python3 scripts/icg_liberty.py $$lib $(GATE_LIB_DIR)/$$(basename $${lib%.gz} .lib).lib > /dev/null || exit 1; \
	done

plane_handoff_libs = $(call gate_libs,$(call plane_corner_libs,$(1)))
slice_handoff_libs = $(call gate_libs,$(call slice_corner_libs,$(1))) $(PLANE_VIEWS)/xbar_plane_$(call lower,$(1)).lib

# $(1) level, $(2) DEF, $(3) SPEF, $(4) LEF files, $(5) further inputs
define handoff_sdc
	@mkdir -p $(BUILD)/$(1)/handoff_sdc
	@for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done | \
	$(STAGE) $(BUILD)/$(1)/stamps/handoff_sdc $(BUILD)/$(1)/handoff_sdc/xbar_$(1)_$(lastword $(MODES))_ff.sdc \
	  $(2) $(3) $(4) $(5) $(ROOT)/constraints/$(1)_drivers.sdc $(ROOT)/constraints/$(1).sdc \
	  $(SIGNOFF_SDC_DIR)/sdc.tcl $(ROOT)/scripts/handoff_sdc.tcl -- \
	  xargs -P $(HANDOFF_THREADS) -L 1 sh -c 'corner=$$(echo $$1 | tr A-Z a-z); \
	    HANDOFF_MODE=$$0 HANDOFF_CORNER=$$1 HANDOFF_LIBS="$$(case $$1 in SS) echo "$(call $(1)_handoff_libs,SS)";; \
	      TT) echo "$(call $(1)_handoff_libs,TT)";; *) echo "$(call $(1)_handoff_libs,FF)";; esac)" \
	    HANDOFF_LEFS="$(4)" HANDOFF_DEF=$(2) HANDOFF_SPEF=$(3) \
	    HANDOFF_SDC="$(ROOT)/constraints/$(1)_drivers.sdc $(ROOT)/constraints/$(1).sdc" \
	    HANDOFF_SDC_NAMES="constraints/$(1)_drivers.sdc constraints/$(1).sdc" \
	    HANDOFF_OUT=$(BUILD)/$(1)/handoff_sdc/xbar_$(1)_$${0}_$$corner.sdc \
	    $(OPENROAD) -no_splash -exit -threads 2 $(ROOT)/scripts/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_sdc/$$0-$$corner.log 2>&1 \
	    || { grep -v -E "STA-1212|ODB-" $(BUILD)/$(1)/handoff_sdc/$$0-$$corner.log | tail -5; exit 1; }'
endef

.PHONY: handoff-sdc-plane handoff-sdc-slice
handoff-sdc-plane: final-plane spef-plane gate-liberty
	$(call handoff_sdc,plane,$(PLANE_DEF),$(PLANE_SPEF),$(PLANE_LEFS),$(wildcard $(GATE_LIB_DIR)/*.lib))

handoff-sdc-slice: final-slice spef-slice views-plane gate-liberty
	$(call handoff_sdc,slice,$(SLICE_DEF),$(SLICE_SPEF),$(ROUTED_SLICE_LEFS),$(foreach corner,ss tt ff,$(PLANE_VIEWS)/xbar_plane_$(corner).lib) \
	  $(wildcard $(GATE_LIB_DIR)/*.lib))

# Each plain SDC read alone by the timer on the hand-off's own netlist and parasitics, and its port
# slacks against those of a sign-off run on the same layout, by mode, corner and port group. With
# HANDOFF_CLOCK_GATES=kit the kit's Liberty is read as it stands, and shift mode at the slice then
# leaves the registers behind the clock gates untimed, as scripts/icg_liberty.py explains.
PLANE_TIMING_RUN ?= $(BUILD)/signoff/plane
SLICE_TIMING_RUN ?= $(BUILD)/signoff/slice
HANDOFF_TIMING_TOLERANCE = 0.01
HANDOFF_CLOCK_GATES ?= signoff
handoff_timing_libs = $(if $(filter kit,$(HANDOFF_CLOCK_GATES)),$(call corner_libs,$(1),$(2)),$(call gate_libs,$(call corner_libs,$(1),$(2))))
HANDOFF_TIMING_DIR = handoff_timing/$(HANDOFF_CLOCK_GATES)

# $(1) level, $(2) sign-off run, $(3) hand-off views of the blocks, by corner
define handoff_timing
	@mkdir -p $(BUILD)/$(1)/$(HANDOFF_TIMING_DIR)
	@for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(HANDOFF_THREADS) -L 1 sh -c 'corner=$$(echo $$1 | tr A-Z a-z); \
	  PLAIN_LIBS="$$(case $$1 in SS) echo "$(call handoff_timing_libs,$(1),SS)";; \
	    TT) echo "$(call handoff_timing_libs,$(1),TT)";; *) echo "$(call handoff_timing_libs,$(1),FF)";; esac) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib \
	    $(if $(3),$(3)_$$corner.lib)" \
	  PLAIN_NETLIST=$(HANDOFF)/$(1)/xbar_$(1).v PLAIN_TOP=xbar_$(1) PLAIN_SPEF=$(HANDOFF)/$(1)/xbar_$(1).spef \
	  PLAIN_SDC=$(HANDOFF)/$(1)/xbar_$(1)_$${0}_$$corner.sdc PLAIN_OUT=$(BUILD)/$(1)/$(HANDOFF_TIMING_DIR)/$$0-$$1.tsv \
	  $(STA) -no_splash -exit scripts/handoff_timing.tcl > $(BUILD)/$(1)/$(HANDOFF_TIMING_DIR)/$$0-$$1.log 2>&1'; \
	status=$$?; \
	for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  grep -E '^(read|FAIL) ' $(BUILD)/$(1)/$(HANDOFF_TIMING_DIR)/$$mode-$$corner.log \
	    || { echo "FAIL $$mode $$corner:"; grep -v STA-1212 $(BUILD)/$(1)/$(HANDOFF_TIMING_DIR)/$$mode-$$corner.log | tail -3; }; \
	done; done; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@python3 scripts/handoff_slacks.py --level $(1) --signoff $(2)/timing --plain $(BUILD)/$(1)/$(HANDOFF_TIMING_DIR) \
	  --tolerance $(HANDOFF_TIMING_TOLERANCE) --table $(BUILD)/$(1)/$(HANDOFF_TIMING_DIR)/slacks.txt
endef

.PHONY: handoff-timing-plane handoff-timing-slice
handoff-timing-plane: handoff gate-liberty
	$(call handoff_timing,plane,$(PLANE_TIMING_RUN))

handoff-timing-slice: handoff gate-liberty
	$(call handoff_timing,slice,$(SLICE_TIMING_RUN),$(HANDOFF)/plane/xbar_plane)

# the PCS-edge pin order of the slice's hand-off abstract, as doc/integration.rst gives it
PIN_ORDER = python3 scripts/pin_order.py --notch "$(call config_value,slice,NOTCH)" \
  --ingress-layer $(call config_value,slice,INGRESS_LAYER) --egress-layer $(call config_value,slice,EGRESS_LAYER)
.PHONY: pin-order-slice
pin-order-slice: handoff
	$(PIN_ORDER) $(HANDOFF)/slice/xbar_slice.lef

# Liberty of a level at one corner (SS or FF); the banks have a typical view only
plane_corner_libs = $(call corner_libs,plane,$(1)) $(LIB_DIR)/fakeregfile_128x64.lib
slice_corner_libs = $(call corner_libs,slice,$(1)) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
corner_name = $(if $(filter SS,$(1)),slow,fast)
# both levels' flavours, for the flat slice
flat_libs = $(sort $(call corner_libs,plane,$(1)) $(call slice_corner_libs,$(1)))

# clock insertion delay and skew after the tree, in func, at the slow and fast corners
CLOCK_DIR ?= clock_tree

# $(1) level, $(2) top, $(3) netlist, $(4) parasitics, $(5) library corner, $(6) libraries,
# $(7) hardened blocks as master and timing view
define clock_tree
	@mkdir -p $(BUILD)/$(1)/$(CLOCK_DIR)
	@CLOCK_LEVEL=$(1) CLOCK_CORNER=$(call corner_name,$(5)) CLOCK_MODE=func CLOCK_LIBS="$(6)" CLOCK_NETLISTS="$(3)" \
	CLOCK_TOP=$(2) CLOCK_SPEF=$(4) CLOCK_BANKS="fakeregfile_*" CLOCK_BLOCKS="$(7)" \
	CLOCK_SDC="constraints/$(1)_drivers.sdc constraints/$(1).sdc" \
	$(STA) -no_splash -exit scripts/clock_tree.tcl > $(BUILD)/$(1)/$(CLOCK_DIR)/$(call corner_name,$(5)).txt 2>&1; \
	status=$$?; grep -E '^(level|$(1) |FAIL)|internal latency' $(BUILD)/$(1)/$(CLOCK_DIR)/$(call corner_name,$(5)).txt; \
	if [ $$status -ne 0 ]; then tail -3 $(BUILD)/$(1)/$(CLOCK_DIR)/$(call corner_name,$(5)).txt; exit 1; fi
endef

.PHONY: clock-tree-plane clock-tree-slice
clock-tree-plane: spef-plane
	$(call clock_tree,plane,xbar_plane,$(PLANE_NETLIST),$(PLANE_SPEF),SS,$(call plane_corner_libs,SS))
	$(call clock_tree,plane,xbar_plane,$(PLANE_NETLIST),$(PLANE_SPEF),FF,$(call plane_corner_libs,FF))

clock-tree-slice: spef-slice
	$(call clock_tree,slice,xbar_slice,$(SLICE_FINAL)/xbar_slice.v,$(SLICE_SPEF),SS,\
	  $(call slice_corner_libs,SS) $(BUILD)/plane/views/xbar_plane_ss.lib,xbar_plane $(BUILD)/plane/views/xbar_plane_ss.lib)
	$(call clock_tree,slice,xbar_slice,$(SLICE_FINAL)/xbar_slice.v,$(SLICE_SPEF),FF,\
	  $(call slice_corner_libs,FF) $(BUILD)/plane/views/xbar_plane_ff.lib,xbar_plane $(BUILD)/plane/views/xbar_plane_ff.lib)

# flat setup and hold of every mode at the slow and fast corners, each plane by its own netlist and
# parasitics below its instance; the runs go side by side. The clock gates are read as sign-off reads
# them (scripts/icg_liberty.py), so that shift mode times the registers behind gates held open by
# scan_en, and the ports take the hand-off's plain SDC of the mode and corner: its port delays are
# numbers counted from the level's own registers, as in sign-off, where the flat netlist's mean
# clock arrival would take in the planes' registers as well.
MODES = func shift mbist
PLANES = u_plane0 u_plane1 u_plane2 u_plane3
FLAT_DIR ?= flat_timing

# $(1) level, $(2) top, $(3) netlists, $(4) top parasitics, $(5) instance and parasitics of each block,
# $(6) libraries of SS, $(7) libraries of FF
define flat_timing
	@mkdir -p $(BUILD)/$(1)/$(FLAT_DIR)
	@for mode in $(MODES); do echo $$mode SS slow; echo $$mode FF fast; done | \
	xargs -P $(FIGURE_THREADS) -L 1 sh -c 'FLAT_MODE=$$0 FLAT_CORNER=$$2 \
	  FLAT_LIBS="$$([ $$1 = SS ] && echo "$(6)" || echo "$(7)")" FLAT_NETLISTS="$(3)" FLAT_TOP=$(2) \
	  FLAT_SPEF=$(4) FLAT_BLOCK_SPEF="$(5)" \
	  FLAT_SDC=$(BUILD)/$(1)/handoff_sdc/xbar_$(1)_$$0_$$(echo $$1 | tr A-Z a-z).sdc \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/$(1)/$(FLAT_DIR)/$$0-$$2.txt 2>&1'; \
	status=$$?; \
	for mode in $(MODES); do for corner in slow fast; do \
	  grep -E '^(pass|FAIL) ' $(BUILD)/$(1)/$(FLAT_DIR)/$$mode-$$corner.txt \
	    || { echo "FAIL $$mode $$corner:"; tail -3 $(BUILD)/$(1)/$(FLAT_DIR)/$$mode-$$corner.txt; }; \
	done; done; \
	exit $$status
endef

.PHONY: flat-timing-plane flat-timing-slice
flat-timing-plane: spef-plane handoff-sdc-plane gate-liberty
	$(call flat_timing,plane,xbar_plane,$(PLANE_NETLIST),$(PLANE_SPEF),,$(call gate_libs,$(call plane_corner_libs,SS)),\
	  $(call gate_libs,$(call plane_corner_libs,FF)))

flat-timing-slice: spef-plane spef-slice handoff-sdc-slice gate-liberty
	$(call flat_timing,slice,xbar_slice,$(SLICE_FINAL)/xbar_slice.v $(PLANE_NETLIST),$(SLICE_SPEF),\
	  $(foreach plane,$(PLANES),$(plane) $(PLANE_SPEF)),$(call gate_libs,$(call flat_libs,SS)),$(call gate_libs,$(call flat_libs,FF)))

# flip-flops behind a clock gate, with every gate inside clock_gate and its test enable on scan_en
SLICE_NETLIST ?= $(SLICE_FINAL)/xbar_slice.v
PLANE_TYPICAL_LIBS = $(call plane_corner_libs,TT)
SLICE_TYPICAL_LIBS = $(call slice_corner_libs,TT) $(PLANE_VIEWS)/xbar_plane_tt.lib

.PHONY: clock-gates-plane clock-gates-slice power-units-plane power-units-slice
clock-gates-plane: final-plane
	python3 scripts/clock_gates.py $(addprefix --liberty ,$(PLANE_TYPICAL_LIBS)) $(PLANE_NETLIST)

clock-gates-slice: final-slice views-plane
	python3 scripts/clock_gates.py $(addprefix --liberty ,$(SLICE_TYPICAL_LIBS)) $(SLICE_NETLIST)

# logic power by unit and cell class at the workload's peak, from a sign-off run's instance power,
# and the saving that gating the enabled flip-flops should give; a gated flip-flop and a gate count
# at the power of the slice's gated ingress rows
# Each level's logic power must be 20% below release 1.0's (runs/24-power-by-unit.rst).
UNITS_INSTANCES ?=
PLANE_LOGIC_BASELINE ?= 11.728
SLICE_LOGIC_BASELINE ?= 64.581
power-units-plane: final-plane
	python3 -B scripts/power_by_unit.py $(addprefix --liberty ,$(PLANE_TYPICAL_LIBS)) --limits signoff/plane.limits.toml \
	  --reference $(SLICE_POWER_RUN) $(if $(UNITS_INSTANCES),--instances $(UNITS_INSTANCES)) \
	  $(if $(PLANE_LOGIC_BASELINE),--baseline $(PLANE_LOGIC_BASELINE)) $(PLANE_NETLIST) $(PLANE_POWER_RUN)

power-units-slice: final-slice views-plane
	python3 -B scripts/power_by_unit.py $(addprefix --liberty ,$(SLICE_TYPICAL_LIBS)) --limits signoff/slice.limits.toml \
	  --block xbar_plane=$(PLANE_POWER_RUN) $(if $(UNITS_INSTANCES),--instances $(UNITS_INSTANCES)) \
	  $(if $(SLICE_LOGIC_BASELINE),--baseline $(SLICE_LOGIC_BASELINE)) $(SLICE_NETLIST) $(SLICE_POWER_RUN)

# each figure script on an input that it must refuse
# $(1) name, $(2) command
define expect_failure
	@mkdir -p $(BUILD)/tests
	@if $(2) > $(BUILD)/tests/$(1).log 2>&1; then \
	  echo "FAIL $(1): the bad input passed"; exit 1; \
	else \
	  grep -E 'FAIL|rror|not |no ' $(BUILD)/tests/$(1).log | tail -3; echo "ok $(1): refused"; \
	fi
endef

.PHONY: test-figures
test-figures: final-plane plane-views
	$(call expect_failure,slvt,python3 scripts/def_figures.py vt --limit 32 tests/cases/slvt_over_share.def \
	  $(PLANE_LEFS) $(FIGURE_LEFS))
	$(call expect_failure,utilization,python3 scripts/def_figures.py utilization --config flow/plane/config.mk \
	  --target 54 --tolerance 4 tests/cases/utilization_sparse.def $(PLANE_LEFS))
	$(call expect_failure,channels,python3 scripts/def_figures.py channels --config flow/slice/config.mk \
	  --block xbar_plane --limit 12 tests/cases/channels_wide_plane_gap.def $(SLICE_LEFS))
	$(call expect_failure,ir-peak,$(MAKE) --no-print-directory ir-peak-plane \
	  IR_INSTANCES=tests/cases/ir_power_other_names.tsv PLANE_IR_OUT=$(BUILD)/tests/ir_peak)
	$(call expect_failure,clock-tree,$(MAKE) --no-print-directory clock-tree-plane \
	  PLANE_NETLIST=$(BUILD)/plane/place/xbar_plane.v CLOCK_DIR=../tests/clock_tree)
	$(call expect_failure,flat-timing,$(MAKE) --no-print-directory flat-timing-plane \
	  PLANE_NETLIST=$(BUILD)/plane/place/xbar_plane.v FLAT_DIR=../tests/flat_timing)
	$(call expect_failure,flat-def,python3 scripts/flat_def.py --block xbar_plane \
	  --block-def tests/cases/flat_block_wrong_size.def --lef $(PLANE_PLACED_VIEWS)/xbar_plane.lef \
	  tests/cases/flat_top_one_block.def $(BUILD)/tests/flat_top.def)
	$(call expect_failure,lef-outline,python3 scripts/lef_outline.py --die "$(call config_value,slice,DIE_AREA)" \
	  tests/cases/lef_pin_in_notch.lef $(BUILD)/tests/lef_pin_in_notch.lef)
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/lef_pin_order_swapped.py $(BUILD)/tests/lef_pin_order_swapped.lef
	$(call expect_failure,pin-order,$(PIN_ORDER) $(BUILD)/tests/lef_pin_order_swapped.lef)
	$(call expect_failure,clock-gates,python3 scripts/clock_gates.py $(addprefix --liberty ,$(PLANE_TYPICAL_LIBS)) \
	  tests/cases/clock_gates_bad.v)
	$(call expect_failure,power-units,$(MAKE) --no-print-directory power-units-plane \
	  UNITS_INSTANCES=tests/cases/ir_power_other_names.tsv)
	$(call expect_failure,power-target,$(MAKE) --no-print-directory power-units-plane PLANE_LOGIC_BASELINE=8.0)

# the slice's power sources for sign-off, from the bump list (make bumps writes that)
.PHONY: bump-sources
bump-sources:
	python3 scripts/bump_sources.py flow/slice/bumps.csv signoff/slice_bumps.toml
