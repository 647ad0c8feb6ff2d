export DESIGN_NAME = xbar_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..
export LEVEL_DIR := $(FLOW_DIR)/slice
export PLANE_VIEWS := $(FLOW_DIR)/../build/plane/views_placed

# libraries, the plane as its placed abstract
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLANE_VIEWS)/xbar_plane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLANE_VIEWS)/xbar_plane_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. The platform sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# floorplan
# The die is an L: the PCS notch takes the north-east corner, a third of the width and half the
# height. Two planes with a 10.8 um channel and the ingress strip set the width west of the notch,
# and the planes with the spine the height. The notch's edges lie on multiples of 5.13 um, where
# the router's 0.57 um cells meet the rows and sites, so that no routing cell along them is cut.
export DIE_AREA = 0 0 454.005 0 454.005 123.12 302.67 123.12 302.67 246.24 0 246.24
export CORE_AREA = 1.08 1.08 452.925 1.08 452.925 122.04 301.59 122.04 301.59 245.16 1.08 245.16
export NOTCH = 302.67 123.12 454.005 246.24
export INGRESS_STRIP = 17.55
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export INGRESS_LAYER = M4
export EGRESS_LAYER = M5
export TEST_LAYER = M5

# scan, the top's own chains
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_EXCLUDE = u_tap.* u_reset_sync.*
export SCAN_NO_CHAIN_END = *.stage1*
export SCAN_PORT_BITS = 32 55
export SCAN_PIN_EDGE = bottom
export SCAN_MAX_CHAIN = 1000
export SCAN_EN_BUFFER = BUFx8_ASAP7_75t_R
export SCAN_EN_FANOUT = 16

# macros
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PLANE_CHANNEL = 10.8
export SPINE_HEIGHT = 88.02
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export ROW_MIN_WIDTH = 14

# power grid
export PDN_TCL = $(LEVEL_DIR)/grid.tcl
export BUMPS = $(LEVEL_DIR)/bumps.csv
# The IR estimate counts memories and planes at these powers in mW; a plane's is its own estimate.
export IR_MACRO_POWER = fakeregfile_64x64 1.2 xbar_plane 36

# placement
export PLACE_DENSITY = 0.65
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export TOP_SUPPLY_LAYER = M9
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# fences, in um: transport registers (width, height), the gap between an egress bank and its
# test flags, egress read registers (width, height), the depth of the pin register bands
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_groups.tcl
export XPORT_FENCE = 10.8 7.02
export BANK_FLAG_GAP = 1.62
export EGRESS_READ_FENCE = 8.64 5.4
export INGRESS_INPUT_FENCE = 3.24
export EGRESS_OUTPUT_FENCE = 3.24
