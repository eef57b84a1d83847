# Clock, timing and slew steps on the routed final top, after its ECO.
#
# The request registers of load port 0 came out on seven leaves of the
# register tree up to 81 ps before the mean clock of the port registers,
# where sign-off allows 62.5 ps, and the flat skew read 154 ps. Those leaves
# get delay cells at their inputs, and hold repair then pads the inputs that
# the later clock leaves short. Hold buffers on a path that misses setup
# come out where the hold slack through them covers their delay: the line
# events' capture registers sit on an early leaf, and padding put in ahead
# of the clock balance cost setup there without buying hold (the end from
# ln_ready missed by 3 ps at sign-off with 138 ps of hold to spare).
#
# The port budgets are then read again on this layout, as sign-off reads
# them, the core inputs launch early for hold and the partitions' inputs
# take the setup margin of the base top's step (flow/l1d/eco_trim.tcl),
# for the reasons given there. Without them the final top's sign-off read
# -1.1 ps of hold at st_be[11], and the flat analysis -2.4 ps of setup
# from u_core_regs.configured into bank 3, whose path inside the bank runs
# through two hold buffers behind the pin. Last, slew is repaired on the
# routed wires, as in the tag partition's step (flow/l1d_tag/eco_trim.tcl):
# sign-off read 0.354 ns at the reload output u_tag/rl3_data[172] and the
# top's wire buffer it drives.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set setup_margin 10
set hold_margin $::env(ECO_HOLD_MARGIN)
set input_hold_margin 13
set partition_margin 50
# port registers within this much of their mean clock, in the flow's
# derated view (sign-off allows 62.5 ps nominal)
set port_skew_target 40.0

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

proc clock_arrival {register} {
  set pin [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
  return [get_property $pin arrival_max_rise]
}

extracted 5_4_trim_before
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
set before [cell_state]
global_route -start_incremental

# port registers: those that capture from an input port or launch to an output
set registers {}
foreach cell [all_registers -clock clk -cells] {
  if {[get_property $cell ref_name] ni {l1d_bank l1d_tag}} {
    dict set registers [get_full_name $cell] 1
  }
}
set port_registers {}
# the functional ports, without resets and scan, which reach every register
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|presetn|scan_.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne "" && [dict exists $registers $name]} {
    dict set port_registers $name $cell
  }
}
set arrivals {}
dict for {name cell} $port_registers {
  set arrival [clock_arrival $cell]
  if {[string is double -strict $arrival]} {
    dict set arrivals $name $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set floor [expr {$mean - $port_skew_target}]
puts [format "trim: %d port registers, mean clock %.1f ps, earliest allowed %.1f ps" [dict size $arrivals] $mean $floor]

# early leaves and their earliest port register
set leaves {}
dict for {name arrival} $arrivals {
  if {$arrival >= $floor} {
    continue
  }
  set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock"] 0]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] 0]
  set leaf [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $leaves $leaf] || $arrival < [lindex [dict get $leaves $leaf] 0]} {
    dict set leaves $leaf [list $arrival $name]
  }
}
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set inserted 0
dict for {leaf earliest} $leaves {
  lassign $earliest arrival name
  set input [lindex [get_pins -of_objects [get_cells $leaf] -filter "direction==input"] 0]
  for {set count 0} {$count < 6 && $arrival < $floor + 5.0} {incr count} {
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $input -buffer_name trim_clock_delay -net_name trim_clock_delay]
    if {$cell eq ""} {
      break
    }
    incr inserted
    set arrival [clock_arrival [get_cells $name]]
  }
  puts [format "trim: leaf %s gets %d delay cells, %s now at %.1f ps" $leaf $count $name $arrival]
}
puts "trim: $inserted clock delay cells"

# The new cells' nets have no wires yet, so timing from here to the route
# reads them without wire load.

# budgets read again, with the delay cells in the tree; core inputs early
# for hold; partition inputs with the setup margin
set ::clock_tree_built 1
source $results/1_2_yosys.sdc
set_propagated_clock [all_clocks]
puts "trim: budgets read again, setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
set core_inputs [get_ports {ld* st_* ln_* fill_* co_*} -filter "direction == input"]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] $core_inputs
set partition_clocks [get_pins -of_objects [get_cells {u_bank* u_tag}] -filter "name == clk"]
set_clock_uncertainty -setup [expr {35 + $partition_margin}] $partition_clocks
puts "trim: core inputs $input_hold_margin ps early for hold, partition inputs $partition_margin ps for setup: setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/5_4_trim_before_paths.txt

# hold, then the hold buffers that setup can't afford
repair_timing -hold -hold_margin $hold_margin -verbose

set removed {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  set need [expr {$setup_margin - [get_property $end slack]}]
  set points [get_property $end points]
  set gained 0.0
  for {set index [expr {[llength $points] - 1}]} {$index > 0 && $gained < $need} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^(hold|eco_hold)[0-9_]*$} $name] || $name in $removed} {
      continue
    }
    # a buffer's slow delay is at least its fast delay
    set delay [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold - $delay - $gained < $hold_margin} {
      break
    }
    lappend removed $name
    set gained [expr {$gained + $delay}]
  }
  if {$gained > 0} {
    puts "trim: [get_full_name [get_property $end endpoint]] misses by [format %.2f [expr {-[get_property $end slack]}]] ps, [format %.1f $gained] ps of hold buffers come out"
  }
}
puts "trim: [llength $removed] hold buffers to remove"
set joined {}
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend joined [$net getName]
    }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}

# setup by sizing and buffering, then hold without breaking setup, twice
foreach round {1 2} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_size_down -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}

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

# nets of every new, resized or moved cell, and the joined ones, routed again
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
foreach name $joined {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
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
report_check_types -max_slew -max_capacitance -violators > $reports/5_4_trim_after_slew.txt

# Slew with a margin on the routed wires, then hold where that took it
# below its level before, without breaking setup; the nets of each changed
# cell routed again, up to three rounds while a violation remains.
set hold_before [sta::format_time [sta::worst_slack_cmd min] 3]
for {set round 1} {$round <= 3} {incr round} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "trim: slew round $round starts with $slews slew and $caps capacitance violations"
  if {$slews == 0 && $caps == 0} {
    break
  }
  remove_fillers
  set before [cell_state]
  global_route -start_incremental
  repair_design -slew_margin 10
  repair_timing -hold -hold_margin [expr {min($hold_margin, $hold_before)}] -hold_missed_only -verbose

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
  puts "trim: slew round $round, [dict size $rerouted] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_trim_slew.rpt
  detailed_route -output_drc $reports/5_4_trim_slew_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  extracted 5_4_trim_slew
  report_check_types -max_slew -max_capacitance -violators > $reports/5_4_trim_after_slew.txt
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/5_4_trim_after_paths.txt
write_db $results/5_3_fillcell.odb
