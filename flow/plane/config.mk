export DESIGN_NAME = xbar_plane
export DESIGN_NICKNAME = plane
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..
export LEVEL_DIR := $(FLOW_DIR)/plane

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at the slow corner and hold at both. The banks have a typical view only, and
# it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# floorplan
# The core holds the four facing pairs of banks side by side. Its height, 265 rows, puts the
# routed cells and banks of the first gated netlist (5,188 um2) at 54%.
export DIE_AREA = 0 0 136.62 73.71
export CORE_AREA = 1.08 1.08 135.54 72.63
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_LAYER = M5
export PIN_SLOTS = 8

# scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_EXCLUDE =
export SCAN_NO_CHAIN_END = *.stage1*
export SCAN_PORT_BITS = 0 7
export SCAN_PIN_EDGE = top
export SCAN_MAX_CHAIN = 1000
export SCAN_EN_BUFFER = BUFx8_ASAP7_75t_R
export SCAN_EN_FANOUT = 16

# macros
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export BANK_CHANNEL = 16.8
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export ROW_MIN_WIDTH = 14

# power grid
export PDN_TCL = $(LEVEL_DIR)/grid.tcl
# The IR estimate counts the memories at this power in mW.
export IR_MACRO_POWER = fakeregfile_128x64 2.0

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export TOP_SUPPLY_LAYER = M6

# clock tree
# The banks' clock pins stay behind their clock gates, whose clock pins stay off the tree while it
# is built and then take leaf places of their own. The constraints are read again once the tree stands, so that the port delays count
# from the mean arrival at the registers, and only then is timing repaired.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_clock_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_clock_tree.tcl
export CLOCK_TREE_SDC = $(FLOW_DIR)/../constraints/plane_flow.sdc
export CLOCK_WIRE_LAYER = M5
# the clock gate in front of each bank clock pin, and the size that it takes after the tree
export BANK_CLOCK_GATE = ICGx*_ASAP7_75t_*
export BANK_CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_R
# how far ahead of the registers' leaves the bank clock gates are fed, in ps
export BANK_CLOCK_LEAD_PS = 30
# register clock gates, cloned so that none drives more registers, or registers further apart, than this
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_R
export CLOCK_GATE_LOAD = 20
export CLOCK_GATE_SPAN = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read fast-corner hold 4 ps below the margin that the flow kept (7.8 ps), and the
# slice's flat timing can read a block's hold a few ps worse again.
export HOLD_SLACK_MARGIN = 12

# routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
# Fill goes in ahead of detailed routing, so that the router sees the decaps' M1.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
