FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

ifeq ($(LAYOUT_OPENROAD),)
include $(REPO_DIR)/tools/layout.mk
endif

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_BUILD ?= $(REPO_DIR)/build
# Each level's layout runs with a fixed thread count, which its recorded
# layouts were made with: the placer's and router's results follow it.
LAYOUT_THREADS_l1d_bank := 6
LAYOUT_THREADS_l1d_tag := 8
LAYOUT_THREADS_l1d := 8
LAYOUT_THREADS_l1d_tag_final := 8
LAYOUT_THREADS_l1d_final := 8
PICTURE_OPENROAD ?= openroad

# The platform's own list, plus DFFHQx4, which has no scan twin. It must
# be given on make's command line, where the platform cannot override it.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# netlist and constraints of each level
LAYOUT_NETLIST_l1d_bank ?= $(LAYOUT_BUILD)/l1d_bank/synth/l1d_bank.v
LAYOUT_NETLIST_l1d_tag ?= $(LAYOUT_BUILD)/l1d_tag/synth/l1d_tag.v
LAYOUT_NETLIST_l1d ?= $(LAYOUT_BUILD)/l1d/synth/l1d.v
LAYOUT_SDC_l1d_bank ?= $(REPO_DIR)/constraints/l1d_bank.sdc
LAYOUT_SDC_l1d_tag ?= $(REPO_DIR)/constraints/l1d_tag.sdc
LAYOUT_SDC_l1d ?= $(REPO_DIR)/constraints/l1d.sdc

# The final drop's levels take their base level's scripts, constraints,
# outline and pins, with the final netlist and a configuration of their
# own that reads the base one. Their views keep the design's name.
LAYOUT_FINAL_LEVELS := l1d_tag_final l1d_final
layout_base = $(patsubst %_final,%,$(1))
layout_scripts = $(FLOW_DIR)/$(call layout_base,$(1))
layout_configs = $(sort $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/$(call layout_base,$(1))/config.mk)
LAYOUT_NETLIST_l1d_tag_final ?= $(LAYOUT_BUILD)/l1d_tag_final/synth/l1d_tag.v
LAYOUT_NETLIST_l1d_final ?= $(LAYOUT_BUILD)/l1d_final/synth/l1d.v
LAYOUT_SDC_l1d_tag_final ?= $(LAYOUT_SDC_l1d_tag)
LAYOUT_SDC_l1d_final ?= $(LAYOUT_SDC_l1d)

# The partitions that the top places as macros, and the views that it
# reads: the routed partitions' LEF and Liberty views (final), or the
# abstracts of their placements (abstract) for an early top.
LAYOUT_BLOCKS_l1d = l1d_bank l1d_tag
LAYOUT_BLOCKS_l1d_final = l1d_bank l1d_tag_final
# the tag partition places its pins level with the bank's east pins, which
# it reads from the bank's placement abstract
LAYOUT_NEEDS_l1d_tag = abstract-l1d_bank
# a final level takes its pins from its base level's routed layout
LAYOUT_NEEDS_l1d_tag_final = abstract-l1d_bank final-l1d_tag
LAYOUT_NEEDS_l1d_final = final-l1d
LAYOUT_VIEWS ?= final
layout_block_views = $(if $(filter final,$(LAYOUT_VIEWS)),views-$(1),abstract-$(1))
layout_view_suffix = $(if $(filter final,$(LAYOUT_VIEWS)),_final)
layout_block_lef = $(call layout_results,$(1))/$(if $(filter final,$(LAYOUT_VIEWS)),views/)$(call layout_base,$(1))$(layout_view_suffix).lef

layout_work = $(LAYOUT_BUILD)/$(1)
layout_results = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base
layout_reports = $(LAYOUT_BUILD)/$(1)/reports/asap7/$(1)/base

layout_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) \
  OPENROAD_EXE=$(LAYOUT_OPENROAD) \
  NUM_CORES=$(LAYOUT_THREADS_$(1)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST_$(1))) \
  LAYOUT_BUILD=$(LAYOUT_BUILD) \
  LAYOUT_VIEWS=$(LAYOUT_VIEWS) \
  LAYOUT_SETTINGS=$(layout_settings_$(1)) \
  LAYOUT_ECO_SETTINGS=$(layout_eco_settings) \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc

# Hooks that the stock flow does not track: a stage is redone when the
# content of one of its scripts changed since its database was built, and
# the later ones follow. Each database keeps the digest of its scripts
# beside it; a database without one takes the present digest.
layout_hooks_2_1_floorplan = $(call layout_configs,$(1)) \
  $(sort $(call layout_scripts,$(1))/pins.tcl $(wildcard $(FLOW_DIR)/$(1)/pins.tcl)) \
  $(if $(filter $(LAYOUT_FINAL_LEVELS),$(1)),$(FLOW_DIR)/common/base_pins.tcl) \
  $(layout_settings_$(1)) $(addprefix $(FLOW_DIR)/common/, \
  fastroute.tcl outline.tcl pin_util.tcl floorplan_finish.tcl scan_swap.tcl macro_util.tcl)
layout_hooks_2_2_floorplan_macro = $(FLOW_DIR)/common/macro_util.tcl \
  $(sort $(call layout_scripts,$(1))/macros.tcl $(wildcard $(FLOW_DIR)/$(1)/macros.tcl))
layout_hooks_2_4_floorplan_pdn = $(call layout_scripts,$(1))/pdn.tcl $(addprefix $(FLOW_DIR)/common/, \
  pdn_partition.tcl pdn_util.tcl pdn_check.tcl)
layout_hooks_3_3_place_gp = $(FLOW_DIR)/common/scan_stitch.tcl $(FLOW_DIR)/common/scan_util.tcl
layout_hooks_3_4_place_resized = $(FLOW_DIR)/common/place_repair.tcl $(FLOW_DIR)/common/port_drivers.tcl
layout_hooks_4_1_cts = $(FLOW_DIR)/common/cts_setup.tcl $(FLOW_DIR)/common/cts_finish.tcl $(wildcard $(call layout_scripts,$(1))/cts_*.tcl)
layout_hooks_5_1_grt = $(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/common/route_unblock.tcl \
  $(wildcard $(call layout_scripts,$(1))/route_blockage.tcl) \
  $(sort $(wildcard $(call layout_scripts,$(1))/fastroute.tcl) $(wildcard $(FLOW_DIR)/$(1)/fastroute.tcl))
layout_stages = 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized \
  4_1_cts 5_1_grt

define layout_restart
	@$(foreach stage,$(layout_stages),db=$(call layout_results,$(1))/$(stage).odb; \
	  digest=$$(cat $(call layout_hooks_$(stage),$(1)) | sha256sum | cut -d' ' -f1); \
	  if [ -f $$db ] && [ -f $$db.hooks ] && [ "$$(cat $$db.hooks)" != "$$digest" ]; then \
	    echo "$(stage): its scripts changed, so $(1) is redone from there"; rm -f $$db; \
	  fi; \
	  mkdir -p $(call layout_results,$(1)); echo $$digest > $$db.hooks;)
endef

# a script of our own on a stage's database, run again only when it changed
define layout_after
	@db=$(call layout_results,$(1))/$(2).odb; done=$(call layout_results,$(1))/$(2).$(3).done; \
	digest=$$(sha256sum $(FLOW_DIR)/common/$(3).tcl | cut -d' ' -f1); \
	[ ! -f $$done ] || [ -s $$done ] || echo $$digest > $$done; \
	if [ ! -f $$done ] || [ $$db -nt $$done ] || [ "$$(cat $$done)" != "$$digest" ]; then \
	  $(call layout_orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/$(3).tcl \
	    RUN_LOG_NAME_STEM=$(2)_$(3) && echo $$digest > $$done; \
	fi
endef

# A level's settings list no typical libraries, so the typical corner takes
# the platform's typical cells, and a top its blocks' typical models in
# place of the slow ones.
layout_typical_libs = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(subst _slow.lib,_typical.lib,$$(ADDITIONAL_LIBS))'

# LEF and one Liberty view a corner of the final layout, each in a session of its own
define layout_views
	@db=$(call layout_results,$(1))/6_final.odb; \
	[ -f $$db ] || { echo "views: no $$db"; exit 1; }; \
	digest=$$(sha256sum $(FLOW_DIR)/common/views.tcl | cut -d' ' -f1); \
	for corner in slow typical fast; do \
	  lib=$(call layout_results,$(1))/views/$(call layout_base,$(1))_final_$$corner.lib; \
	  [ ! -f $$lib ] || [ -f $$lib.hooks ] || echo $$digest > $$lib.hooks; \
	  if [ ! -f $$lib ] || [ $$db -nt $$lib ] || [ "$$(cat $$lib.hooks)" != "$$digest" ]; then \
	    $(call layout_orfs,$(1)) $(2) CORNERS=$$corner $(layout_typical_libs) \
	      run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=6_9_views_$$corner; \
	    [ $$lib -nt $$db ] || { echo "views: no new $$lib"; exit 1; }; \
	    echo $$digest > $$lib.hooks; \
	  fi; \
	done
endef

define layout_level
$(call layout_results,$(1))/1_2_yosys.v: $(LAYOUT_NETLIST_$(1))
	@mkdir -p $$(@D)
	@if cmp -s $$< $$@; then touch $$@; else \
	  echo "layout of $(1): new netlist, laid out again from the start"; \
	  cp $$< $$@; rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_*; \
	fi

$(call layout_results,$(1))/1_2_yosys.sdc: $(LAYOUT_SDC_$(1))
	@mkdir -p $$(@D)
	@if cmp -s $$< $$@; then touch $$@; else \
	  echo "layout of $(1): new constraints, laid out again from the start"; \
	  cp $$< $$@; rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_*; \
	fi

layout-inputs-$(1): $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc
	$$(call layout_restart,$(1))

.PHONY: floorplan-$(1) place-$(1) groute-$(1) cts-$(1) route-$(1) picture-$(1) abstract-$(1) layout-inputs-$(1) \
  check-floorplan-$(1) final-$(1) views-$(1) script-$(1)

floorplan-$(1): layout-inputs-$(1) $(LAYOUT_NEEDS_$(1)) $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call layout_block_views,$(block)))
	$(call layout_orfs,$(1)) floorplan

place-$(1): floorplan-$(1)
	$(call layout_orfs,$(1)) 3_3_place_gp
	$$(call layout_after,$(1),3_3_place_gp,place_check)

groute-$(1): place-$(1)
	$(call layout_orfs,$(1)) place
	$$(call layout_after,$(1),3_place,groute_trial)

cts-$(1): place-$(1)
	$(call layout_orfs,$(1)) cts

# global and detailed routing, as a trial ahead of the finishing steps
route-$(1): cts-$(1)
	$(call layout_orfs,$(1)) $(call layout_results,$(1))/5_2_route.odb
	$$(call layout_after,$(1),5_2_route,route_trial)

# Timing ECO with filler cells in place of the flow's filler stage, then
# the level's own step after it (eco_trim.tcl), which writes its result
# over the ECO's database, so a change to either script redoes both, then
# database, DEF and GDS. The flow's GDS merge is always out of date, and
# each merge stamps a new date into the file, so a finished level is left
# alone: a top built after a partition's sign-off had given the partition
# a GDS that no run of its own had judged.
final-$(1): route-$(1)
	@db=$(call layout_results,$(1))/5_2_route.odb; eco=$(call layout_results,$(1))/5_3_fillcell.odb; \
	digest=$$$$(cat $(FLOW_DIR)/common/eco_route.tcl $(sort $(wildcard $(call layout_scripts,$(1))/eco_*.tcl $(FLOW_DIR)/$(1)/eco_*.tcl)) $(layout_eco_settings) | sha256sum | cut -d' ' -f1); \
	[ ! -f $$$$eco ] || [ -f $$$$eco.hooks ] || echo $$$$digest > $$$$eco.hooks; \
	if [ ! -f $$$$eco ] || [ $$$$db -nt $$$$eco ] || [ "$$$$(cat $$$$eco.hooks)" != "$$$$digest" ]; then \
	  rm -f $$$$eco; echo $$$$digest > $$$$eco.hooks; \
	  $(call layout_orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/eco_route.tcl RUN_LOG_NAME_STEM=5_3_eco; \
	  [ -f $$$$eco ] || { echo "eco: no $$$$eco"; exit 1; }; \
	fi
	@trim=$(FLOW_DIR)/$(1)/eco_trim.tcl; eco=$(call layout_results,$(1))/5_3_fillcell.odb; done=$$$$eco.trim; \
	if [ -f $$$$trim ]; then \
	  digest=$$$$(sha256sum $$$$trim | cut -d' ' -f1); \
	  if [ ! -f $$$$done ] || [ $$$$eco -nt $$$$done ] || [ "$$$$(cat $$$$done)" != "$$$$digest" ]; then \
	    $(call layout_orfs,$(1)) run RUN_SCRIPT=$$$$trim RUN_LOG_NAME_STEM=5_4_trim && echo $$$$digest > $$$$done || exit 1; \
	  fi; \
	fi
	@gds=$(call layout_results,$(1))/6_final.gds; eco=$(call layout_results,$(1))/5_3_fillcell.odb; \
	if [ ! -f $$$$gds ] || [ $$$$eco -nt $$$$gds ] $(foreach block,$(LAYOUT_BLOCKS_$(1)),|| [ $(call layout_results,$(block))/6_final.gds -nt $$$$gds ]); then \
	  $(call layout_orfs,$(1)) finish; \
	fi

views-$(1): final-$(1)
	$$(call layout_views,$(1))

check-floorplan-$(1): place-$(1)
	$(call layout_orfs,$(1)) run RUN_SCRIPT=$(REPO_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_9_check_floorplan

# a script of one's own on the level's results, for a diagnosis: make script-LEVEL SCRIPT=file
script-$(1):
	$(call layout_orfs,$(1)) run RUN_SCRIPT=$$(abspath $$(SCRIPT)) RUN_LOG_NAME_STEM=9_$$(notdir $$(basename $$(SCRIPT)))

picture-$(1):
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  LAYOUT_RESULTS=$(call layout_results,$(1)) LAYOUT_REPORTS=$(call layout_reports,$(1)) \
	  LAYOUT_DESIGN=$(call layout_base,$(1)) LAYOUT_BLOCK_LEFS="$(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call layout_block_lef,$(block)))" \
	  $(PICTURE_OPENROAD) -exit -no_splash $(FLOW_DIR)/common/picture.tcl

abstract-$(1): place-$(1)
	$(call layout_orfs,$(1)) place
	@db=$(call layout_results,$(1))/3_place.odb; \
	for corner in slow fast; do \
	  lib=$(call layout_results,$(1))/$(call layout_base,$(1))_$$$$corner.lib; \
	  if [ ! -f $$$$lib ] || [ $$$$db -nt $$$$lib ]; then \
	    $(call layout_orfs,$(1)) CORNERS=$$$$corner run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl \
	      RUN_LOG_NAME_STEM=3_9_abstract_$$$$corner || exit 1; \
	  fi; \
	done
endef

$(foreach level,l1d_bank l1d_tag l1d $(LAYOUT_FINAL_LEVELS),$(eval $(call layout_level,$(level))))
