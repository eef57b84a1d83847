include $(dir $(lastword $(MAKEFILE_LIST)))../tools/checks.mk

# The checks read the base revision's layouts, or with CHECK_REVISION=final
# those of the final drop, in which the data bank is the base one.
CHECK_REVISION ?= base
check_layout = $(if $(filter final,$(CHECK_REVISION)),$(if $(filter l1d_bank,$(1)),$(1),$(1)_final),$(1))
CHECKS_DIR := build/checks$(if $(filter final,$(CHECK_REVISION)),-final)
CHECK_TIMEOUT := 900
# the top's simulation is built from all five partitions' netlists
SCAN_TIMEOUT_l1d := 2400
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEF_DIR = $(CHECK_PLATFORM)/lef
CHECK_RAMS := fakeram7_64x256 fakeram7_64x21 fakeram7_256x34
CHECK_OPENROAD := openroad -exit -no_splash -no_init

# every Vt at a corner (SS or FF)
check_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
check_ram_libs = $(foreach ram,$(CHECK_RAMS),$(CHECK_LIB_DIR)/$(ram).lib)
check_lefs = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,$(CHECK_RAMS),$(CHECK_LEF_DIR)/$(ram).lef)
check_block_lefs = $(foreach block,$(PARTITIONS),$(call layout_block_lef,$(call check_layout,$(block))))
sram_models := $(wildcard model/sram/*.sv)

# the latest netlist and layout of a level: final once routed, else after global placement
final_netlist = $(call layout_results,$(call check_layout,$(1)))/6_final.v
final_parasitics = $(call layout_results,$(call check_layout,$(1)))/6_final.spef
latest = $(firstword $(wildcard $(call layout_results,$(call check_layout,$(1)))/6_final.$(2)) \
  $(call layout_results,$(call check_layout,$(1)))/3_3_place_gp.$(2))
check_netlist_l1d_bank = $(call latest,l1d_bank,v)
check_netlist_l1d_tag = $(call latest,l1d_tag,v)
check_netlist_l1d = $(call latest,l1d,v)
check_def = $(call latest,$(1),def)

# the top's chains run through the partitions, so their netlists come along
scan_netlists_l1d_bank = $(check_netlist_l1d_bank)
scan_netlists_l1d_tag = $(check_netlist_l1d_tag)
scan_netlists_l1d = $(check_netlist_l1d) $(check_netlist_l1d_bank) $(check_netlist_l1d_tag)

# a check's whole output goes to a log; its figures, reasons and errors are shown
check_log = $(CHECKS_DIR)/logs/$(1).log
logged = @mkdir -p $(CHECKS_DIR)/logs; echo "$(1): log in $(call check_log,$(1))"; ( $(3) ) > $(call check_log,$(1)) 2>&1; \
  status=$$?; grep -h -e "^FIGURE" -e "^$(2)" -e "ERROR" $(call check_log,$(1)) | head -20; exit $$status

# the tag partition's netlist: base or final
CHECK_VARIANT ?= $(CHECK_REVISION)

.PHONY: own-checks own-checks-selftest check-scan check-reset check-reset-netlist check-utilization check-channels \
  check-slvt check-clock-tree check-flat-timing check-cells-outline check-pins check-pins-selftest

define own_level_checks
.PHONY: check-scan-$(1) check-utilization-$(1)
check-scan-$(1):
	python3 scripts/scan_shift.py --top $(1) --netlist $$(scan_netlists_$(1)) --liberty $$(call check_libs,SS) \
	  --model $(sram_models) --work $(CHECKS_DIR)/scan-$(1) --timeout $$(or $$(SCAN_TIMEOUT_$(1)),$(CHECK_TIMEOUT))

check-utilization-$(1):
	$$(call logged,utilization-$(1),utilization,CHECK_LEVEL=$(1) CHECK_VARIANT=$(CHECK_VARIANT) \
	  CHECK_DEF=$$(call check_def,$(1)) CHECK_LEFS="$$(check_lefs) $$(if $$(filter l1d,$(1)),$$(check_block_lefs))" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/utilization.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call own_level_checks,$(level))))

check-scan: $(foreach level,$(LEVELS),check-scan-$(level))
check-utilization: $(foreach level,$(LEVELS),check-utilization-$(level))

# four-state reset simulation of the top, from the rtl and from the final netlists
check-reset:
	python3 scripts/reset_xcheck.py --files $(call design_files,$(design_l1d)) $(sram_models) \
	  --liberty $(call check_libs,SS) --filelist $(CHECKS_DIR)/reset-rtl/files.f \
	  --simulator "$(call reset_sim_command,$(CHECKS_DIR)/reset-rtl/files.f,reset_xcheck_tb)" --timeout $(CHECK_TIMEOUT)

check-reset-netlist:
	python3 scripts/reset_xcheck.py --files $(foreach level,$(LEVELS),$(call final_netlist,$(level))) $(sram_models) \
	  --liberty $(call check_libs,SS) --filelist $(CHECKS_DIR)/reset-netlist/files.f \
	  --simulator "$(call reset_sim_command,$(CHECKS_DIR)/reset-netlist/files.f,reset_xcheck_tb)" --timeout $(CHECK_TIMEOUT)

check-channels:
	$(call logged,channels,channel,CHECK_DEF=$(call check_def,l1d) CHECK_LEFS="$(check_lefs) $(check_block_lefs)" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/channel_width.tcl)

check-slvt:
	tclsh scripts/slvt_share.tcl $(foreach level,$(LEVELS),$(level)=$(check_netlist_$(level)))

# flat analysis of the whole hierarchy from every level's final netlist and parasitics
flat_levels = $(foreach level,$(LEVELS),$(level)=$(call final_netlist,$(level))=$(call final_parasitics,$(level)))
flat_environment = FLAT_TOP=l1d FLAT_LEVELS="$(flat_levels)" FLAT_LIBS="$(call check_libs,$(1)) $(check_ram_libs)"

check-clock-tree:
	$(call logged,clock-tree,clock tree,$(call flat_environment,SS) FLAT_SDC=constraints/l1d_func.sdc \
	  timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/clock_tree.tcl)

define flat_timing_rules
.PHONY: check-flat-timing-$(1)-$(2)
check-flat-timing-$(1)-$(2):
	$$(call logged,flat-$(1)-$(2),flat timing,$$(call flat_environment,$(2)) FLAT_SDC=constraints/l1d_$(1).sdc \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/flat_timing.tcl)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_timing_rules,$(mode),$(corner)))))

check-flat-timing: $(foreach mode,func shift,$(foreach corner,SS FF,check-flat-timing-$(mode)-$(corner)))

# The cell report reads the synthesized netlists, whose layout it was written for; a level that it
# reads no cell from is a failure, not a pass.
check-cells-outline: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/cell_report.tcl $(foreach level,$(LEVELS),$(level)=build/$(level)/synth/$(level).v) | tee $(CHECKS_DIR)/cells.txt
	@awk '$$1 ~ /^l1d/ { levels++; if ($$2 == 0) { print "cells: no cell read for " $$1; bad = 1 } } \
	  END { exit bad || levels != $(words $(LEVELS)) }' $(CHECKS_DIR)/cells.txt
	$(call logged,outline,outline,CHECK_DEF=$(call check_def,l1d) CHECK_LEFS="$(check_lefs) $(check_block_lefs)" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/outline_aspect.tcl)

# every level's routed pins, base against final, each checked against its abstract where one is given
$(foreach level,$(LEVELS),$(eval PINS_BASE_DEF_$(level) ?= $(call layout_results,$(level))/6_final.def))
$(foreach block,$(PARTITIONS),$(eval PINS_BASE_LEF_$(block) ?= $(call layout_results,$(block))/views/$(block)_final.lef))
# the sign-off run writes no abstract of the top, so it is read only when built
PINS_BASE_LEF_l1d ?= $(wildcard $(call layout_results,l1d)/views/l1d_final.lef)
# The data bank keeps its base layout in both revisions; the other levels are
# compared with the final drop's layouts and abstracts.
PINS_FINAL_DEF_l1d_bank ?= $(PINS_BASE_DEF_l1d_bank)
PINS_FINAL_DEF_l1d_tag ?= $(call layout_results,l1d_tag_final)/6_final.def
PINS_FINAL_DEF_l1d ?= $(call layout_results,l1d_final)/6_final.def
PINS_FINAL_LEF_l1d_tag ?= $(call layout_results,l1d_tag_final)/views/l1d_tag_final.lef
PINS_FINAL_LEF_l1d ?= $(wildcard $(call layout_results,l1d_final)/views/l1d_final.lef)
pins_files = base=$(PINS_BASE_DEF_$(1)) final=$(PINS_FINAL_DEF_$(1)) \
  $(addprefix base-lef=,$(PINS_BASE_LEF_$(1))) $(addprefix final-lef=,$(PINS_FINAL_LEF_$(1)))

check-pins:
	$(call logged,pins,pins,python3 scripts/pin_compare.py --report $(CHECKS_DIR)/pins.rst \
	  $(foreach level,$(LEVELS),--level $(level) $(call pins_files,$(level))))

# the final drop: the tag partition's SRAMs at their base places, and the data
# bank's files that the final top read identical to those that the bank's and
# the base top's runs signed off
check-final-macros:
	$(call logged,final-macros,macros,python3 scripts/macro_compare.py $(PINS_BASE_DEF_l1d_tag) $(PINS_FINAL_DEF_l1d_tag) \
	  --master 'fakeram*' --report $(CHECKS_DIR)/final_macros.rst)

check-final-bank:
	$(call logged,final-bank,inputs,python3 scripts/same_inputs.py --run build/signoff/l1d_final/report.json \
	  --reference build/signoff/l1d_bank/report.json --reference build/signoff/l1d/report.json \
	  --files 'build/l1d_bank/*' --report $(CHECKS_DIR)/final_bank.rst)

check-utilization-l1d_tag_final:
	$(call logged,utilization-l1d_tag_final,utilization,CHECK_LEVEL=l1d_tag CHECK_VARIANT=final \
	  CHECK_DEF=$(PINS_FINAL_DEF_l1d_tag) CHECK_LEFS="$(check_lefs)" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/utilization.tcl)

check-cells-final: $(foreach level,$(FINAL_LEVELS),$(call netlist,$(level)))
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/cell_report.tcl $(foreach level,$(FINAL_LEVELS),$(level)=$(call netlist,$(level))) | tee $(CHECKS_DIR)/cells_final.txt

.PHONY: check-final-macros check-final-bank check-utilization-l1d_tag_final check-cells-final
own-checks-final: check-final-macros check-final-bank check-utilization-l1d_tag_final check-cells-final check-pins

own-checks: check-scan check-reset check-reset-netlist check-utilization check-channels check-slvt check-clock-tree \
  check-flat-timing check-cells-outline check-pins

# each check on its bad input in tests/cases must fail, with the reason given
selftest_dir := $(CHECKS_DIR)/selftest
expect_failure = if $(1) > $(selftest_dir)/$(2).log 2>&1; then echo "selftest $(2): passed a bad input"; exit 1; \
  elif grep -q "$(3)" $(selftest_dir)/$(2).log; then echo "selftest $(2): failed as expected: $$(grep -m1 "$(3)" $(selftest_dir)/$(2).log)"; \
  else echo "selftest $(2): failed without '$(3)'"; tail -5 $(selftest_dir)/$(2).log; exit 1; fi
selftest_flat = FLAT_TOP=timing_case FLAT_LEVELS=timing_case=tests/cases/timing_case.v=tests/cases/timing_case.spef \
  FLAT_LIBS="$(call check_libs,SS)" FLAT_SDC=tests/cases/timing_case.sdc

own-checks-selftest:
	@rm -rf $(selftest_dir) && mkdir -p $(selftest_dir)/copy
	@$(call expect_failure,python3 scripts/scan_shift.py --top scan_case --netlist tests/cases/scan_misordered.v \
	  --liberty $(call check_libs,SS) --work $(selftest_dir)/scan-misordered,scan-misordered,ends at scan_out\[1\])
	@$(call expect_failure,python3 scripts/scan_shift.py --top scan_case --netlist tests/cases/scan_gated.v \
	  --liberty $(call check_libs,SS) --work $(selftest_dir)/scan-gated,scan-gated,should arrive after 2 clocks)
	@cp -r rtl $(selftest_dir)/copy/ && patch -s -p1 -d $(selftest_dir)/copy < tests/cases/xcheck_unreset_ready.patch
	@$(call expect_failure,python3 scripts/reset_xcheck.py --files $(addprefix $(selftest_dir)/copy/,$(call design_files,$(design_l1d))) \
	  $(sram_models) --liberty $(call check_libs,SS) --filelist $(selftest_dir)/reset/files.f \
	  --simulator "$(call reset_sim_command,$(selftest_dir)/reset/files.f,reset_xcheck_tb)",reset,ld0_req_ready is unknown)
	@$(call expect_failure,CHECK_LEVEL=l1d_bank CHECK_DEF=tests/cases/util_dense.def CHECK_LEFS="$(check_lefs)" \
	  $(CHECK_OPENROAD) scripts/utilization.tcl,utilization,is off its target)
	@$(call expect_failure,CHECK_DEF=tests/cases/channels_wide.def \
	  CHECK_LEFS="$(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef tests/cases/partitions.lef" \
	  $(CHECK_OPENROAD) scripts/channel_width.tcl,channels,the channel below u_bank1)
	@$(call expect_failure,tclsh scripts/slvt_share.tcl case=tests/cases/slvt_heavy.v,slvt,case is over the limit)
	@$(call expect_failure,$(selftest_flat) $(CHECK_STA) scripts/clock_tree.tcl,clock-tree,over the limits)
	@$(call expect_failure,$(selftest_flat) FLAT_MODE=func FLAT_CORNER=SS $(CHECK_STA) scripts/flat_timing.tcl,flat-timing,flat_hold_slack_func_SS_ps -)
	@$(call expect_failure,python3 scripts/macro_compare.py tests/cases/macros_base.def tests/cases/macros_moved.def \
	  --master 'fakeram*' --report $(selftest_dir)/macros.rst,macros,u_copy0_way1.u_ram moved)
	@$(call expect_failure,python3 scripts/same_inputs.py --run tests/cases/inputs_changed.json \
	  --reference tests/cases/inputs_signed.json --files 'tests/*' --report $(selftest_dir)/inputs.rst,inputs,differs from the signed-off file)
	@$(call expect_failure,CHECK_DEF=tests/cases/outline_square.def CHECK_LEFS="$(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef" \
	  $(CHECK_OPENROAD) scripts/outline_aspect.tcl,outline,aspect ratio is off)

# faults in copies of the tag partition's routed DEF: a pin moved by one track, a pin
# removed, a cut line and a missing file must fail, and an added pin must be listed
PINS_FAULT_DEF ?= $(PINS_BASE_DEF_l1d_tag)
PINS_FAULT_LEF ?= $(PINS_BASE_LEF_l1d_tag)
PINS_FAULT_PIN ?= fill_valid
pins_faults = $(selftest_dir)/pins
pins_fault = python3 tests/pin_fault.py $(PINS_FAULT_DEF) $(pins_faults)/$(1).def --$(1) $(PINS_FAULT_PIN) \
  > $(pins_faults)/$(1).txt || { cat $(pins_faults)/$(1).txt; exit 1; }
pins_against = python3 scripts/pin_compare.py --report $(pins_faults)/$(1).rst --level l1d_tag base=$(PINS_FAULT_DEF) final=$(2)

check-pins-selftest:
	@rm -rf $(pins_faults) && mkdir -p $(pins_faults)
	@$(call pins_fault,move) && $(call expect_failure,$(call pins_against,moved,$(pins_faults)/move.def),pins-moved,$(PINS_FAULT_PIN) moved)
	@$(call expect_failure,python3 scripts/pin_compare.py --report $(pins_faults)/lef.rst \
	  --level l1d_tag base=$(pins_faults)/move.def final=$(pins_faults)/move.def base-lef=$(PINS_FAULT_LEF),pins-lef,base LEF against its DEF)
	@$(call pins_fault,remove) && $(call expect_failure,$(call pins_against,removed,$(pins_faults)/remove.def),pins-removed,$(PINS_FAULT_PIN) removed)
	@$(call pins_fault,garble) && $(call expect_failure,$(call pins_against,garbled,$(pins_faults)/garble.def),pins-garbled,integer expected)
	@$(call expect_failure,$(call pins_against,missing,$(pins_faults)/absent.def),pins-missing,no such file)
	@$(call pins_fault,add) && if $(call pins_against,added,$(pins_faults)/add.def) > $(selftest_dir)/pins-added.log 2>&1 \
	  && grep -q "$(PINS_FAULT_PIN)_added added" $(selftest_dir)/pins-added.log; then \
	  echo "selftest pins-added: passed and listed: $$(grep -m1 "$(PINS_FAULT_PIN)_added added" $(selftest_dir)/pins-added.log)"; \
	  else echo "selftest pins-added: failed or did not list $(PINS_FAULT_PIN)_added"; tail -5 $(selftest_dir)/pins-added.log; exit 1; fi
