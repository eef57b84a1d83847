# the final drop's top in the base outline and pins, around the data
# bank's signed-off layout and the final tag partition
FINAL_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FINAL_LEVEL_DIR)/../l1d/config.mk

export DESIGN_NICKNAME = l1d_final
PARTITIONS := $(LAYOUT_BUILD)/l1d_bank/results/asap7/l1d_bank/base/$(if $(filter final,$(LAYOUT_VIEWS)),views/l1d_bank_final,l1d_bank) \
  $(LAYOUT_BUILD)/l1d_tag_final/results/asap7/l1d_tag_final/base/$(if $(filter final,$(LAYOUT_VIEWS)),views/l1d_tag_final,l1d_tag)
export ADDITIONAL_GDS = $(LAYOUT_BUILD)/l1d_bank/results/asap7/l1d_bank/base/6_final.gds \
  $(LAYOUT_BUILD)/l1d_tag_final/results/asap7/l1d_tag_final/base/6_final.gds
export FOOTPRINT_TCL = $(FINAL_LEVEL_DIR)/pins.tcl
export BASE_LAYOUT_DEF = $(LAYOUT_BUILD)/l1d/results/asap7/l1d/base/6_final.def
