LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

export DESIGN_NAME = l1d_tag
export DESIGN_NICKNAME = l1d_tag
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, derived in the floorplan document; the height is tag_height of outline.tcl
export DIE_AREA = 0 0 49.464 345.060
export CORE_AREA = 2.160 0.270 47.304 344.790
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
# the bank's abstract, whose east pins the west pins here follow
export BANK_ABSTRACT ?= $(LAYOUT_BUILD)/l1d_bank/results/asap7/l1d_bank/base/l1d_bank.lef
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
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
# an output whose driver lies further than this from its pin gets a driver beside the pin (um)
export PORT_DRIVER_DISTANCE = 50
export PORT_DRIVER_SLACK = 100

# clock tree and its repair, as in the data bank
export PRE_CTS_TCL = $(COMMON_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# the ECO repairs hold to 15 ps: sign-off read the fill inputs' hold 7 ps
# worse than the flow's own extraction
export ECO_HOLD_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
