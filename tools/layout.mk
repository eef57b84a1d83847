# place and route: the flow's scripts stay with OpenROAD's commands, so
# only the program that runs them is named here
LAYOUT_OPENROAD ?= /usr/local/bin/laypnr

# settings of the router's own for one level, which the level's
# floorplan hook sources (LAYOUT_SETTINGS)
layout_settings_l1d = $(REPO_DIR)/tools/layout_top.tcl
layout_settings_l1d_tag = $(REPO_DIR)/tools/layout_partition.tcl
layout_settings_l1d_final = $(layout_settings_l1d)
layout_settings_l1d_tag_final = $(layout_settings_l1d_tag)

# settings of the router's own for the timing ECO of the routed layout,
# which eco_route.tcl sources (LAYOUT_ECO_SETTINGS)
layout_eco_settings = $(REPO_DIR)/tools/layout_eco.tcl
