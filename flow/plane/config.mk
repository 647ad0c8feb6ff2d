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

# DFFHQx4 has no scan twin. The platform sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# floorplan
# The core is as wide as the bank array (four banks of 33.6 um) and 281 rows high.
export DIE_AREA = 0 0 136.62 78.03
export CORE_AREA = 1.08 1.08 135.54 76.95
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
export BANK_CHANNEL = 20.25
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
