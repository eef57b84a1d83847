# Setup step on the routed top, after its ECO.
#
# The partitions' models hold nominal delays, and the top derates none of
# their setup arcs, while the flat analysis derates each partition's own
# data and clock paths behind an input by 5%. Behind bank 3's injection
# inputs that came to 44 ps: the flat analysis read -37.5 ps where the
# models gave +6.3 ps. The ECO's hold repair had also put buffers on the
# injection nets, whose short branches reach the banks beside the west
# strip, and took the flow's setup from +34.4 to -1.1 ps. Here every input
# of a partition is timed with 50 ps more uncertainty, the hold buffers
# that such a path can't afford come out where hold allows, and setup is
# repaired by sizing and buffering, with hold kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set partition_margin 50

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

# Port budgets count from the tree's mean arrival, which the ECO's clock
# balance moved, so the constraints are read again on the extracted layout,
# as sign-off reads them. With the budgets of the global route the step
# read +13.1 ps of hold, where the constraints read afresh on the same
# layout gave -8.6 ps at a store data input (st_data[116]).
set ::clock_tree_built 1
source $results/1_2_yosys.sdc
set_propagated_clock [all_clocks]
puts "trim: budgets read again, setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"

# Core inputs' hold. The flat analysis times the port budgets from a
# register clock pin inside a partition, whose clock path it derates
# early, and the top's own timing from one of its own registers: at the
# fast corner it read a store input's hold 12.6 ps worse than the top's
# sign-off (st_data[52], -0.3 against +12.3 ps). Here the core inputs
# launch that much earlier for hold.
set input_hold_margin 13
set core_inputs [get_ports {ld* st_* ln_* fill_* co_*} -filter "direction == input"]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] $core_inputs
puts "trim: core inputs $input_hold_margin ps early for hold, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"

# partition inputs
set partition_clocks [get_pins -of_objects [get_cells {u_bank* u_tag}] -filter "name == clk"]
set_clock_uncertainty -setup [expr {35 + $partition_margin}] $partition_clocks
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/5_4_trim_before_paths.txt
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
set before [cell_state]
global_route -start_incremental

# hold buffers that setup can't afford
set removed {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set need [expr {-[get_property $end slack]}]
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
    set delay [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold - $delay - $gained < $hold_margin} {
      continue
    }
    lappend removed $name
    set gained [expr {$gained + $delay}]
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

# Setup by sizing and buffering, then hold without breaking setup, twice:
# hold padding on shared input nets took a load port's hazard path behind
# st_addr to -2.4 ps, which a second setup repair takes back.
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
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/5_4_trim_after_paths.txt
write_db $results/5_3_fillcell.odb
