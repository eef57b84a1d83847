# Slew step on the routed tag partition, after its ECO.
#
# Sign-off read a slew of 0.329 ns, over the 0.32 ns limit, at the far end
# of an input buffer's net: input1635 drives 139 um of wire to a hold
# buffer 68 um away, and the flow's estimate had kept it under the limit.
# Here slew is repaired on the routed wires with 10% of the limit in hand,
# then hold where the repair took it below the ECO's result, and the nets
# of each changed cell are routed again. A net routed again can come out
# longer: one reload register's D pin then read 0.348 ns at sign-off. So
# the step is repeated, up to three rounds, while the extracted layout
# shows a slew or capacitance violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

proc extracted {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
  puts "trim: $stem setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

extracted 5_4_trim_before
report_check_types -max_slew -max_capacitance -violators > $reports/5_4_trim_before_slew.txt

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  set before [cell_state]
  global_route -start_incremental

  # Slew with a margin, then hold back to where the ECO left it, without
  # breaking setup. Hold repair pads ends that meet hold narrowly too, and
  # padding them took 590 buffers and cost the top 25 ps of flat setup, so
  # it repairs missed ends alone.
  if {$round == 1} {
    set hold_before [sta::format_time [sta::worst_slack_cmd min] 3]
  }
  repair_design -slew_margin 10
  repair_timing -hold -hold_margin [expr {min($hold_margin, $hold_before)}] -hold_missed_only -verbose

  # new and resized cells legalized around the locked rest
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets of every new, resized or moved cell routed again
  set after [cell_state]
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "trim: round $round, [dict size $rerouted] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
  detailed_route -output_drc $reports/5_4_trim_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  extracted 5_4_trim_after
  report_check_types -max_slew -max_capacitance -violators > $reports/5_4_trim_after_slew.txt
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/5_4_trim_after_paths.txt
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "trim: round $round leaves $slews slew and $caps capacitance violations"
  if {$slews == 0 && $caps == 0} {
    break
  }
}
write_db $results/5_3_fillcell.odb
