# the final drop's netlist in the base outline, pins and SRAM places
include $(dir $(lastword $(MAKEFILE_LIST)))../l1d_tag/config.mk

export DESIGN_NICKNAME = l1d_tag_final
