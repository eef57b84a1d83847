SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS := l1d_bank l1d_tag l1d
PARTITIONS := l1d_bank l1d_tag
SIGNOFF_CORES := 4
# cores of each level's whole sign-off run: the top's DRC reads 292 windows,
# one core each, about 3.4 minutes a window
SIGNOFF_RUN_CORES_l1d_bank := 7
SIGNOFF_RUN_CORES_l1d_tag := 8
SIGNOFF_RUN_CORES_l1d := 14
SIGNOFF_RUN_CORES_l1d_tag_final := 10
SIGNOFF_RUN_CORES_l1d_final := 14
# flags of every level's whole run: --record writes its figures to
# runs/signoff.csv, to be committed after a change that moves them, and
# --release applies the release bars, which compare the figures with that
# file, so the two can't share a run; SIGNOFF_FLAGS_<level> sets one level's own
SIGNOFF_RECORD ?=
signoff_flags = $(or $(SIGNOFF_FLAGS_$(1)),$(SIGNOFF_RECORD))
# mutants repeat the bench runs many times; in CI the three levels' bench runs
# go side by side, with cores in proportion to their run times
BENCH_CORES := 8

include tools/tools.mk

# The final drop: its RTL and bench are the base files with the patches in
# eco/ applied, in a copy under build/final, so the base rebuilds unchanged.
# Its levels keep the base level's top module, scripts and constraints.
FINAL_LEVELS := l1d_tag_final l1d_final
FINAL_TREE := build/final
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
final_sources := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv))
level_top = $(patsubst %_final,%,$(1))
netlist = build/$(1)/synth/$(call level_top,$(1)).v

# each level's sources come from its design description
design_l1d := design.json
design_l1d_bank := designs/l1d_bank.json
design_l1d_tag := designs/l1d_tag.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

files_l1d_bank := $(call design_files,$(design_l1d_bank))
files_l1d_tag := $(call design_files,$(design_l1d_tag))
# the top reads only the port lists of its partitions
files_l1d := $(filter-out rtl/bank/% rtl/tag/%,$(call design_files,$(design_l1d)))
blackboxes_l1d := $(PARTITIONS)

design_l1d_final := $(FINAL_TREE)/designs/l1d_final.json
design_l1d_tag_final := $(FINAL_TREE)/designs/l1d_tag_final.json
final_files = $(patsubst rtl/%,$(FINAL_TREE)/rtl/%,$(1))
files_l1d_tag_final = $(call final_files,$(files_l1d_tag))
files_l1d_final = $(call final_files,$(files_l1d))
blackboxes_l1d_final := $(PARTITIONS)
synth_needs_l1d_tag_final := $(FINAL_TREE)/tree.done
synth_needs_l1d_final := $(FINAL_TREE)/tree.done

resets_l1d := rst_n presetn
resets_l1d_bank := rst_n
resets_l1d_tag := rst_n
clocks_l1d := clk pclk
clocks_l1d_bank := clk
clocks_l1d_tag := clk

sdc_l1d := constraints/l1d.sdc
sdc_l1d_bank := constraints/l1d_bank.sdc
sdc_l1d_tag := constraints/l1d_tag.sdc
$(foreach level,$(FINAL_LEVELS),$(eval resets_$(level) := $(resets_$(call level_top,$(level)))) \
  $(eval clocks_$(level) := $(clocks_$(call level_top,$(level)))) $(eval sdc_$(level) := $(sdc_$(call level_top,$(level)))))

# the layout reads the synthesized netlist and the level's own constraints
LAYOUT_NETLIST_l1d_bank := build/l1d_bank/synth/l1d_bank.v
LAYOUT_NETLIST_l1d_tag := build/l1d_tag/synth/l1d_tag.v
LAYOUT_NETLIST_l1d := build/l1d/synth/l1d.v
LAYOUT_SDC_l1d_bank := $(CURDIR)/$(sdc_l1d_bank)
LAYOUT_SDC_l1d_tag := $(CURDIR)/$(sdc_l1d_tag)
LAYOUT_SDC_l1d := $(CURDIR)/$(sdc_l1d)
LAYOUT_NETLIST_l1d_tag_final := $(call netlist,l1d_tag_final)
LAYOUT_NETLIST_l1d_final := $(call netlist,l1d_final)
-include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

# the layout after global placement, as CI checks it
placed = $(call layout_results,$(1))/3_3_place_gp

.PHONY: all synth cells bench equiv early ci model signoff own-checks-revision-final FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) equiv-$(level) equiv-place-$(level) bench-$(level) early-$(level) signoff-$(level))
.PHONY: $(foreach level,$(FINAL_LEVELS),synth-$(level) equiv-$(level) bench-$(level) signoff-$(level))

all: synth cells

# the final drop's tree: copied and patched again whenever a source or patch changes
$(FINAL_TREE)/inputs.sha: FORCE
	$(call stamp,$(final_sources) $(FINAL_PATCHES) scripts/final_design.py eco/bench_runs.txt $(design_l1d_tag) design.json,patch -p1)

$(FINAL_TREE)/tree.done: $(FINAL_TREE)/inputs.sha
	@echo "final drop: $(words $(FINAL_PATCHES)) patches on a copy of the rtl and bench in $(FINAL_TREE)"
	@rm -rf $(FINAL_TREE)/rtl $(FINAL_TREE)/tb $(FINAL_TREE)/designs && mkdir -p $(FINAL_TREE)/designs && cp -r rtl tb $(FINAL_TREE)/
	@for patch in $(FINAL_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(FINAL_TREE) < $$patch || { echo "final drop: $$patch does not apply"; exit 1; }; done
	@python3 scripts/final_design.py $(design_l1d_tag) $(design_l1d_tag_final) --tree $(FINAL_TREE) --level l1d_tag_final --runs eco/bench_runs.txt
	@python3 scripts/final_design.py design.json $(design_l1d_final) --tree $(FINAL_TREE) --level l1d_final --runs eco/bench_runs.txt
	@touch $@

final-tree: $(FINAL_TREE)/tree.done

# A stage is redone when the content of its inputs or its command changes,
# never for a file's date alone: its stamp file is rewritten only then.
# each make writes its own temporary, since make signoff runs two side by side
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; $(tool_versions); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
define synth_rules
build/$(1)/synth/inputs.sha: FORCE $(synth_needs_$(1))
	$$(call stamp,$(files_$(1)) $(sdc_$(1)) tools/synth.tcl tools/tools.mk,$$(call synth_command,$(call level_top,$(1)),x,x,x,$(resets_$(1)),$(blackboxes_$(1))))

$(call netlist,$(1)): build/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages
	@printf '%s\n' $(files_$(1)) > $$(@D)/files.txt
	@$$(call synth_command,$(call level_top,$(1)),$$(@D),$(sdc_$(1)),$$(@D)/files.txt,$(resets_$(1)),$(blackboxes_$(1))) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

synth-$(1): $(call netlist,$(1))
endef
$(foreach level,$(LEVELS) $(FINAL_LEVELS),$(eval $(call synth_rules,$(level))))
synth-final: $(foreach level,$(FINAL_LEVELS),synth-$(level))

synth: $(foreach level,$(LEVELS),synth-$(level))

# cell counts against the plan's estimates
cells: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)
	@tclsh scripts/cell_report.tcl $(foreach level,$(LEVELS),$(level)=build/$(level)/synth/$(level).v) | tee build/cells.txt

# equivalence of a netlist with the rtl, run from the real build folder
equiv_root = $(realpath build)
below_build = $(patsubst $(abspath build)/%,%,$(abspath $(1)))

define equiv_rules
build/$(1)/equiv/ref.v: build/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)
	@echo "reference of $(1)"
	@$$(call reference_command,$(call level_top,$(1)),$$@,$(files_$(1)),,$(blackboxes_$(1))) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

build/$(1)/equiv-scan/ref.v: build/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)
	@echo "reference of $(1) without its scan outputs"
	@$$(call reference_command,$(call level_top,$(1)),$$@,$(files_$(1)),scan_out,$(blackboxes_$(1))) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

equiv-$(1): $(call netlist,$(1)) build/$(1)/equiv/ref.v
	@$$(call equiv_job,$(call level_top,$(1)),$$(equiv_root),$(1)/equiv,$$(call below_build,$(call netlist,$(1))),$(1)/synth/stages,$(clocks_$(1)),,)
	($$(call equiv_command,$$(equiv_root),$(1)/equiv)) > build/$(1)/equiv/run.log 2>&1; \
	  status=$$$$?; tail -1 build/$(1)/equiv/run.log; exit $$$$status

# after placement, with scan stitched: scan_en is held at 0 and scan_out leaves both sides
equiv-place-$(1): place-$(1) build/$(1)/equiv-scan/ref.v
	@$$(call equiv_job,$(call level_top,$(1)),$$(equiv_root),$(1)/equiv-scan,$$(call below_build,$(call placed,$(1)).v),$(1)/synth/stages,$(clocks_$(1)),scan_en=0,scan_out)
	($$(call equiv_command,$$(equiv_root),$(1)/equiv-scan)) > build/$(1)/equiv-scan/run.log 2>&1; \
	  status=$$$$?; tail -1 build/$(1)/equiv-scan/run.log; exit $$$$status
endef
$(foreach level,$(LEVELS) $(FINAL_LEVELS),$(eval $(call equiv_rules,$(level))))

# sign-off's checks of the sources, bench and constraints; CI places both
# partitions, whose scan chains are stitched after global placement, so that
# the false paths on their scan ports match paths, and the top's constraints
# are judged on its synthesized netlist
early_input_l1d_bank = $(call placed,l1d_bank).def
early_input_l1d_tag = $(call placed,l1d_tag).def
early_input_l1d := build/l1d/synth/l1d.v
early_needs_l1d_bank := place-l1d_bank
early_needs_l1d_tag := place-l1d_tag

define check_rules
bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/$(1)/signoff-bench -j $(or $(BENCH_CORES_$(1)),$(BENCH_CORES))

early-$(1): $(or $(early_needs_$(1)),$(early_input_$(1)))
	signoff run signoff/$(1).toml --early $(early_input_$(1)) --out build/$(1)/signoff-early -j $(SIGNOFF_CORES)

signoff-$(1): build/$(1)/synth/$(1).v $(if $(filter l1d,$(1)),final-$(1),views-$(1))
	signoff run signoff/$(1).toml $(call signoff_flags,$(1)) -j $(SIGNOFF_RUN_CORES_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# the final drop's levels: bench and sign-off on the patched tree
define final_check_rules
bench-$(1): $(FINAL_TREE)/tree.done
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/$(1)/signoff-bench -j $(or $(BENCH_CORES_$(1)),$(BENCH_CORES))

signoff-$(1): $(call netlist,$(1)) $(if $(filter l1d_final,$(1)),final-$(1),views-$(1))
	signoff run signoff/$(1).toml $(call signoff_flags,$(1)) -j $(SIGNOFF_RUN_CORES_$(1))
endef
$(foreach level,$(FINAL_LEVELS),$(eval $(call final_check_rules,$(level))))

bench: $(foreach level,$(LEVELS),bench-$(level))
# every level's synthesized netlist against its rtl, the final levels' against the patched rtl
equiv: $(foreach level,$(LEVELS) $(FINAL_LEVELS),equiv-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

# Every level of both revisions to GDS and through the sign-off command,
# then the project's own checks, with a line each in
# build/signoff-summary.txt. The bank's layout comes before the tag
# partition's, which takes its pins from the bank's abstract, and each final
# level follows its base level, whose routed pins it keeps. A sign-off run
# takes 10 to 16 GB, and two beside the flat checks and a layout ran out of
# memory, so at most two partition runs, or one partition run and a layout,
# go side by side, and each top's run goes alone (targets joined by '+' run
# side by side).
SIGNOFF_TARGETS := equiv views-l1d_bank views-l1d_tag final-l1d+views-l1d_tag_final signoff-l1d_bank+signoff-l1d_tag \
  final-l1d_final+signoff-l1d_tag_final signoff-l1d signoff-l1d_final \
  check-scan check-reset check-reset-netlist check-utilization check-channels check-slvt check-clock-tree \
  check-flat-timing check-cells-outline check-final-macros check-final-bank check-utilization-l1d_tag_final \
  check-cells-final check-pins own-checks-revision-final
signoff:
	sh scripts/signoff_summary.sh $(SIGNOFF_TARGETS)

# the own checks on the final drop's layouts (flat timing, clock tree, scan and the rest), in build/checks-final
own-checks-revision-final:
	$(MAKE) -k own-checks CHECK_REVISION=final

model:
	$(MAKE) -C murphi model

# CI: every target runs, and any failure fails the whole. The bench runs of
# both revisions and the layout checks go side by side, each on its share of
# the cores, and each one's output is printed when it ends.
CI_CORES ?= $(shell nproc)
ci_share = $(shell echo $$(( $(CI_CORES) * $(1) / 100 > 1 ? $(CI_CORES) * $(1) / 100 : 1 )))
CI_LAYOUT_TARGETS := synth cells place-l1d_bank equiv-place-l1d_bank check-floorplan-l1d_bank early
.PHONY: ci-layout ci-bench-l1d_final $(foreach level,$(LEVELS),ci-bench-$(level))
ci:
	$(MAKE) -k -j 5 --output-sync=recurse ci-bench-l1d ci-bench-l1d_tag ci-bench-l1d_bank ci-bench-l1d_final ci-layout

ci-bench-l1d:
	$(MAKE) bench-l1d BENCH_CORES=$(call ci_share,40)
ci-bench-l1d_tag:
	$(MAKE) bench-l1d_tag BENCH_CORES=$(call ci_share,27)
ci-bench-l1d_bank:
	$(MAKE) bench-l1d_bank BENCH_CORES=$(call ci_share,20)
# the final drop's bench at the top, on the patched tree; its coverage and
# mutants run in its whole sign-off run
ci-bench-l1d_final: $(FINAL_TREE)/tree.done
	signoff run signoff/l1d_final.toml --only lock,design,bench --out build/l1d_final/signoff-ci -j $(call ci_share,14)
# one job at a time: two layout runs of one level must never overlap
ci-layout:
	$(MAKE) -j1 -k $(CI_LAYOUT_TARGETS) SIGNOFF_CORES=$(call ci_share,14)

FORCE:

# the README's pictures, scaled down: the top's floorplan and routed layout, and the routed data bank
doc/images/l1d_floorplan.png: picture-l1d
	convert $(call layout_reports,l1d)/l1d.png -resize 300x $@

# the routed top from its GDS, with the partitions drawn as boxes and the
# top's own wires, straps and cells shown
PYTHON_EXE ?= /opt/eda/bin/python3
doc/images/l1d_routed.png: $(call layout_results,l1d)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $< $(basename $<).png
	convert $(basename $<).png -resize 420x $@

doc/images/l1d_bank_routed.png: picture-l1d_bank
	convert $(call layout_reports,l1d_bank)/l1d_bank.png -resize 420x $@

doc/images/l1d_tag_final_routed.png: picture-l1d_tag_final
	convert $(call layout_reports,l1d_tag_final)/l1d_tag.png -resize x600 $@
