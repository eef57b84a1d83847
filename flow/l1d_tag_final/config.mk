# the final drop's netlist in the base outline, pins and SRAM places
FINAL_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FINAL_LEVEL_DIR)/../l1d_tag/config.mk

export DESIGN_NICKNAME = l1d_tag_final
export FASTROUTE_TCL = $(FINAL_LEVEL_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FINAL_LEVEL_DIR)/macros.tcl
export FOOTPRINT_TCL = $(FINAL_LEVEL_DIR)/pins.tcl
export BASE_LAYOUT_DEF = $(LAYOUT_BUILD)/l1d_tag/results/asap7/l1d_tag/base/6_final.def
