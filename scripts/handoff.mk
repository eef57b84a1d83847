REVISION ?= base
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

# levels of each revision, the top last, with the data bank shared by both
HANDOFF_REVISIONS := base final
handoff_levels_base := l1d_bank l1d_tag l1d
handoff_levels_final := l1d_bank l1d_tag_final l1d_final
handoff_top = $(lastword $(handoff_levels_$(1)))
handoff_all_levels = $(sort $(foreach revision,$(HANDOFF_REVISIONS),$(handoff_levels_$(revision))))

# the views of a level, by their names in the hand-off folder
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# each view as view:source:database, the source in the level's results
handoff_source = $(call layout_results,$(1))/$(if $(filter %.gds %.v,$(2)),6_final$(suffix $(2)),views/$(call layout_base,$(1))_final$(patsubst $(1)%,%,$(2)))
handoff_entries = $(foreach level,$(handoff_levels_$(1)),$(foreach file,$(call handoff_files,$(level)), \
  $(level)/$(file):$(call handoff_source,$(level),$(file)):$(call layout_results,$(level))/6_final.odb))

# a level's constraints of one mode: a final level takes its base level's
handoff_sdc = $(REPO_DIR)/constraints/$(call layout_base,$(1))_$(2).sdc

define handoff_level
.PHONY: handoff-parasitics-$(1) handoff-modes-$(1) handoff-abstract-$(1)

# each corner's parasitics, in a session of its own
handoff-parasitics-$(1):
	@db=$(call layout_results,$(1))/6_final.odb; \
	[ -f $$$$db ] || { echo "handoff: no $$$$db"; exit 1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(call layout_results,$(1))/views/$(call layout_base,$(1))_final_$$$$corner.spef; \
	  if [ ! -f $$$$spef ] || [ $$$$db -nt $$$$spef ] || [ $(FLOW_DIR)/common/parasitics.tcl -nt $$$$spef ]; then \
	    $(call layout_orfs,$(1)) NUM_CORES=$(HANDOFF_THREADS) CORNERS=$$$$corner \
	      run RUN_SCRIPT=$(FLOW_DIR)/common/parasitics.tcl RUN_LOG_NAME_STEM=6_9_parasitics_$$$$corner; \
	    [ $$$$spef -nt $$$$db ] || { echo "handoff: no new $$$$spef"; exit 1; }; \
	  fi; \
	done

# each mode's constraints, timed at every corner
handoff-modes-$(1):
	@db=$(call layout_results,$(1))/6_final.odb; \
	[ -f $$$$db ] || { echo "handoff: no $$$$db"; exit 1; }; \
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(call layout_results,$(1))/views/$(call layout_base,$(1))_final_$$$$mode.sdc; \
	  source=$(call handoff_sdc,$(1),$$$$mode); \
	  if [ ! -f $$$$sdc ] || [ $$$$db -nt $$$$sdc ] || [ $$$$source -nt $$$$sdc ] \
	    || [ $(REPO_DIR)/constraints/$(call layout_base,$(1)).sdc -nt $$$$sdc ] \
	    || [ $(FLOW_DIR)/common/mode_constraints.tcl -nt $$$$sdc ]; then \
	    $(call layout_orfs,$(1)) NUM_CORES=$(HANDOFF_THREADS) CORNERS='$(HANDOFF_CORNERS)' $$(layout_typical_libs) \
	      LAYOUT_MODE=$$$$mode LAYOUT_MODE_SDC=$$$$source \
	      run RUN_SCRIPT=$(FLOW_DIR)/common/mode_constraints.tcl RUN_LOG_NAME_STEM=6_9_mode_$$$$mode; \
	    [ $$$$sdc -nt $$$$db ] || { echo "handoff: no new $$$$sdc"; exit 1; }; \
	  fi; \
	done

# the top's own abstract and timing model, written as the partitions' are
handoff-abstract-$(1):
	$$(call layout_views,$(1),NUM_CORES=$(HANDOFF_THREADS))
endef
$(foreach level,$(handoff_all_levels),$(eval $(call handoff_level,$(level))))

# The hand-off takes each level as it was finished and signed off, and
# never lays one out again, so that it delivers the files that sign-off
# judged: run make signoff, or a level's final and views targets, first.
# A view older than its level's database comes from an earlier layout, so
# it is left out and the check names it.
define handoff_rules
.PHONY: handoff-$(1) handoff-views-$(1)

handoff-views-$(1): handoff-abstract-$(call handoff_top,$(1)) \
  $(addprefix handoff-parasitics-,$(handoff_levels_$(1))) $(addprefix handoff-modes-,$(handoff_levels_$(1)))

handoff-$(1): handoff-views-$(1)
	rm -rf $(HANDOFF_DIR)/$(1)
	@for entry in $(call handoff_entries,$(1)); do \
	  IFS=: read -r view source db <<< "$$$$entry"; \
	  mkdir -p $$$$(dirname $(HANDOFF_DIR)/$(1)/$$$$view); \
	  if [ -f $$$$source ] && [ -f $$$$db ] && [ $$$$source -ot $$$$db ]; then \
	    echo "handoff: $$$$source is older than $$$$db"; \
	  elif [ -f $$$$source ]; then \
	    cp $$$$source $(HANDOFF_DIR)/$(1)/$$$$view; \
	  fi; \
	done
	@missing=0; \
	for view in $(foreach level,$(handoff_levels_$(1)),$(addprefix $(level)/,$(call handoff_files,$(level)))); do \
	  [ -s $(HANDOFF_DIR)/$(1)/$$$$view ] || { echo "handoff: $(1)/$$$$view is missing or empty"; missing=1; }; \
	done; \
	[ $$$$missing = 0 ] || exit 1
	@cd $(HANDOFF_DIR)/$(1) && { echo "file size sha256"; \
	  find . -type f ! -name 'manifest.*' | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	    echo "$$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1)"; \
	  done; } > manifest.new && mv manifest.new manifest.txt
	@echo "handoff: $(words $(foreach level,$(handoff_levels_$(1)),$(call handoff_files,$(level)))) views of $(1) in $(HANDOFF_DIR)/$(1), listed in manifest.txt"
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))

.PHONY: handoff
handoff: handoff-$(REVISION)
