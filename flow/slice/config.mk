export DESIGN_NAME = xbar_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..
export LEVEL_DIR := $(FLOW_DIR)/slice
export PLANE_VIEWS := $(FLOW_DIR)/../build/plane/views

# libraries, the plane as its routed abstract and timing views
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLANE_VIEWS)/xbar_plane.lef
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PLANE_VIEWS)/xbar_plane_ss.lib
export ADDITIONAL_GDS = $(FLOW_DIR)/../build/plane/final/xbar_plane.gds
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at the slow corner and hold at both. The banks have a typical view only, and
# it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PLANE_VIEWS)/xbar_plane_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PLANE_VIEWS)/xbar_plane_ff.lib

# DFFHQx4 has no scan twin. The platform sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# floorplan
# The die is an L: the PCS notch takes the north-east corner, a third of the width and half the
# height. Two planes, the 2.16 um between them and the ingress strip set the width west of the
# notch, and the planes with the spine the height. The planes stand only their halos apart: the
# channel between them leads nowhere, and every micrometre goes to the strip, whose tracks carry
# the ingress buses down to the hub and the spine's routes into it. With a strip of 26.19 um and
# a spine of 88.02 um global routing overflowed by 17,350 tracks, first in the strip and then at
# the spine's east end, which every bus between the hub and the spine crosses; with 46.71 and
# 108.54 um, by 986. The notch's edges lie on multiples of 5.13 um, where the router's 0.57 um
# cells meet the rows and sites, so that no routing cell along them is cut.
export DIE_AREA = 0 0 484.785 0 484.785 133.38 323.19 133.38 323.19 266.76 0 266.76
export CORE_AREA = 1.08 1.08 483.705 1.08 483.705 132.30 322.11 132.30 322.11 265.68 1.08 265.68
export NOTCH = 323.19 133.38 484.785 266.76
export INGRESS_STRIP = 46.71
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
export PLANE_CHANNEL = 2.16
# The spine takes the height that the planes leave, so that the planes stay on the core's edges.
export SPINE_HEIGHT = 117.18
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export ROW_MIN_WIDTH = 14

# power grid
export PDN_TCL = $(LEVEL_DIR)/grid.tcl
export BUMPS = $(LEVEL_DIR)/bumps.csv
# The IR estimate counts memories and planes at these powers in mW: a bank's limit, and the
# plane's power at the workload in its sign-off (runs/09-plane-route-signoff).
export IR_MACRO_POWER = fakeregfile_64x64 1.2 xbar_plane 74.3

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export TOP_SUPPLY_LAYER = M9

# fences, in um: transport registers (width, height), the gap between an egress bank and its
# test flags, egress read registers (width, height), the depth of the pin register bands
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_groups.tcl
export XPORT_FENCE = 10.8 7.02
export BANK_FLAG_GAP = 1.62
export EGRESS_READ_FENCE = 8.64 5.4
export INGRESS_INPUT_FENCE = 3.24
export EGRESS_OUTPUT_FENCE = 3.24
export POST_RESIZE_TCL = $(LEVEL_DIR)/post_resize.tcl

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_clock_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_clock_tree.tcl
export CLOCK_TREE_SDC = $(FLOW_DIR)/../constraints/slice_flow.sdc
export CLOCK_WIRE_LAYER = M5
export BANK_MASTER = fakeregfile_64x64
export BANK_CLOCK_LEAD = 3
# the clock gate in front of each bank clock pin, and the size that it takes after the tree
export BANK_CLOCK_GATE = ICGx*_ASAP7_75t_*
export BANK_CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_R
# register clock gates, cloned so that none drives more registers, or registers further apart, than this
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_R
export CLOCK_GATE_LOAD = 20
export CLOCK_GATE_SPAN = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
# The plane's sign-off read fast-corner hold 4 ps below the flow's margin, and flat timing reads a
# block's hold a few ps worse again.
export HOLD_SLACK_MARGIN = 12
# The first sign-off of the routed slice read one pin of the test_mode buffer tree at 326.5 ps of
# slew at the slow corner, against the limit of 320. With a tenth of each limit in hand, the next
# read four pins of that tree at up to 356.6 ps, 24% over what the router's extraction had read on
# its long wires; repair now keeps a quarter in hand.
export SLEW_MARGIN = 25

# routing and fill
# Global routing keeps a route that ends with overflow, so that its report shows where; detailed
# routing starts only when little is left.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -allow_congestion -verbose
# Fill goes in ahead of detailed routing, so that the router sees the decaps' M1.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
# Timing is repaired once more on the routed slice's extracted parasitics. The route stage erases
# HOLD_SLACK_MARGIN, so the hold margin comes under a name of its own.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The sign-off read the port paths of out1_ready 19 ps worse than the routed repair (-18.2 ps
# against +1.0 ps), so that repair aims for 20 ps of setup slack.
export ROUTED_SETUP_MARGIN = 20
