LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PARTITIONS := $(foreach level,l1d_bank l1d_tag,$(LAYOUT_BUILD)/$(level)/results/asap7/$(level)/base/$(if $(filter final,$(LAYOUT_VIEWS)),views/$(level)_final,$(level)))

export DESIGN_NAME = l1d
export DESIGN_NICKNAME = l1d
export PLATFORM = asap7

# libraries, with the partitions' views and one model per corner
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITIONS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITIONS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(PARTITIONS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITIONS))

# floorplan, derived in the floorplan document
export DIE_AREA = 0 0 300.078 463.860
export CORE_AREA = 1.080 1.080 298.998 462.780
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_finish.tcl

# partitions
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl

# clock tree: the top's registers on a tree of their own, the partitions
# fed from the port and balanced against it by cts_finish.tcl from the
# arrivals behind their pins that their views record
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Port budgets count from the mean clock arrival at every register of the
# block, the partitions' included, which only the flat analysis sees; the
# top's own timing takes its reference among the registers it can see. At
# the fast corner the flat analysis read the store inputs' hold 7.8 ps
# worse (-0.9 against +6.9 ps), so the ECO repairs hold to 13 ps.
export ECO_HOLD_MARGIN = 13
export PARTITION_CLOCKS = $(addsuffix _slow.clock,$(PARTITIONS))

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl


# the tree's balance read again on the routed layout, ahead of its timing ECO
export ECO_PRE_REPAIR_TCL = $(LEVEL_DIR)/eco_clock.tcl

# finishing: the partitions' layouts go into the top's GDS
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report_setup.tcl
export ADDITIONAL_GDS = $(foreach level,l1d_bank l1d_tag,$(LAYOUT_BUILD)/$(level)/results/asap7/$(level)/base/6_final.gds)
