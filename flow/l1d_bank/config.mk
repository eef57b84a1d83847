LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

export DESIGN_NAME = l1d_bank
export DESIGN_NICKNAME = l1d_bank
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, derived in the floorplan document
export DIE_AREA = 0 0 195.426 100.440
export CORE_AREA = 2.160 0.270 193.266 100.170
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_finish.tcl

# macros
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.52
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
# an output whose driver lies further than this from its pin gets a driver beside the pin (um)
export PORT_DRIVER_DISTANCE = 50
export PORT_DRIVER_SLACK = 100

# clock tree and its repair
export PRE_CTS_TCL = $(COMMON_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_blockage.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_unblock.tcl
