# Slew step on the routed final tag partition, after its ECO.
#
# The base partition's step (flow/l1d_tag/eco_trim.tcl), with the output
# ports held to the cells' slew limit too. The final netlist reads each
# bank's reload copy from the entries of its half of the column, so the
# reload outputs of bank 3 (rl3_data) are driven from beside bank 2's pins,
# up to 112 um away, and port placement kept those drivers for their setup
# slack. The partition's own sign-off passed on that layout, whose timing
# read 0.366 ns at the port rl3_data[172] with its 5 fF budget load and 13
# reload outputs over 0.288 ns, and the final top's sign-off then read
# 0.354 ns at u_tag/rl3_data[172]. The limit on the ports lets the slew
# repair buffer those wires. Each round also repairs setup, with 5 ps in
# hand, by sizing and buffering: the first layout with the port limit
# ended at -0.24 ps at rl3_data[146], behind a new slew buffer, and the
# rounds go on, up to three, while setup misses as well.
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
set_max_transition 320 [all_outputs]
report_check_types -max_slew -max_capacitance -violators > $reports/5_4_trim_before_slew.txt

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  set before [cell_state]
  global_route -start_incremental

  # Slew with a margin, setup, then hold back to where the ECO left it, without
  # breaking setup. Hold repair pads ends that meet hold narrowly too, and
  # padding them took 590 buffers and cost the top 25 ps of flat setup, so
  # it repairs missed ends alone.
  if {$round == 1} {
    set hold_before [sta::format_time [sta::worst_slack_cmd min] 3]
  }
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_size_down -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose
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
  set setup [sta::worst_slack_cmd max]
  puts "trim: round $round leaves $slews slew and $caps capacitance violations, setup [sta::format_time $setup 2] ps"
  if {$slews == 0 && $caps == 0 && $setup >= 0} {
    break
  }
}
write_db $results/5_3_fillcell.odb
