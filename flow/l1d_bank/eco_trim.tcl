# Setup step on the routed bank, after its ECO.
#
# The ECO's slew repair can put a buffer where the router then can't reach
# it directly: a castout data bit's buffer in the channel above
# u_sub0.u_data3 was reached by a wire round the SRAM's foot, 138 um for a
# 17 um hop, and setup fell from -6.6 to -73.7 ps. Here setup is repaired
# on the routed wires, where cells may also move, and every net of a
# failing path whose wire runs far beyond its pins is routed again from
# scratch, with the nets of each changed cell.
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

# half perimeter of a box, um
proc half_perimeter {x0 y0 x1 y1} {
  return [ord::dbu_to_microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

extracted 5_4_trim_before
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/5_4_trim_before_paths.txt
if {[sta::worst_slack_cmd max] >= 0} {
  puts "trim: setup met, nothing to do"
  exit
}

# wires of failing paths that run far beyond their pins
set detoured {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $detoured [$net getName]]} {
      continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set pins [half_perimeter [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
      [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    set box [[$net getWire] getBBox]
    set wire [half_perimeter [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$wire > 2 * $pins + 10} {
      dict set detoured [$net getName] $net
      puts "trim: [$net getName] spans [format %.1f $wire] um for pins [format %.1f $pins] um apart"
    }
  }
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
set before [cell_state]
global_route -start_incremental

# setup by sizing, buffering and moving, then hold without breaking setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_size_down -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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

# nets of every new, resized or moved cell, and the detoured ones, routed again
set after [cell_state]
set rerouted $detoured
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
puts "trim: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
detailed_route -output_drc $reports/5_4_trim_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
extracted 5_4_trim_after
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/5_4_trim_after_paths.txt
write_db $results/5_3_fillcell.odb
