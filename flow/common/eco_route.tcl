# Timing ECO on the routed level, then filler cells: repair from
# extracted parasitics, legalize only what changed, and route those nets
# again over the kept wiring. The result stands in for the flow's filler
# stage, so the finishing steps take it up.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc routed_timing {stem} {
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "eco: $message"
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  } else {
    write_spef $::env(RESULTS_DIR)/$stem.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
    }
  }
  set report $::env(REPORTS_DIR)/${stem}_timing.txt
  report_worst_slack -max > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  puts "eco: $stem setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# the level's routing blockages, as at the first route
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

routed_timing 5_3_eco_before

# the level's own changes ahead of the repair, such as the top's clock balance
set before [cell_state]
set changed 0
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  source $::env(ECO_PRE_REPAIR_TCL)
  set changed [expr {[cell_state] ne $before}]
}

# Nets that the detailed route left with faults lose their wires with
# the repaired ones, so that the router takes them up again from scratch.
set faulty {}
if {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        set net [$block findNet [string range $source 4 end]]
        if {[string match "net:*" $source] && $net ne "NULL"} {
          dict set faulty [$net getName] $net
        }
      }
    }
  }
  close $channel
}
puts "eco: [dict size $faulty] nets with routing faults"

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

if {$changed || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < $hold_margin || [dict size $faulty]} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  global_route -start_incremental
  # the router's own settings for the last repair, where it has any
  if {[info exists ::env(LAYOUT_ECO_SETTINGS)] && $::env(LAYOUT_ECO_SETTINGS) ne ""} {
    source $::env(LAYOUT_ECO_SETTINGS)
  }
  repair_design
  # Setup repair may only size up and buffer. Sizing down for area and
  # removing buffers touched 1,972 cells on paths that met, and rerouting
  # their nets left 50 router faults in the crowded SRAM pin edges.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_size_down \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Hold repair leaves an end under its margin (RSZ-0064) where each cell it
  # could pad also carries a late path, as at the fill port's ready register.
  # Such an end gets delay cells ahead of the latest pin of its early path
  # that has setup slack to spare, three times the larger of the shortfall
  # and the margin, since a cell costs about 2.3 times its fast delay at the
  # slow corner. Pins on a port's own net are skipped, so that the port's
  # buffer stays its first cell.
  set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set padded {}
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set shortfall [expr {$hold_margin - [get_property $end slack]}]
      set spare [expr {$setup_margin + 3 * max($shortfall, $hold_margin)}]
      set pins [lmap point [get_property $end points] {get_property $point pin}]
      foreach pin [lreverse [lrange $pins 1 end]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]
            || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $spare} {
          continue
        }
        set cell [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
        # remove_buffers with no argument would take out every buffer
        if {$cell eq ""} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $setup_margin} {
          remove_buffers $cell
          continue
        }
        dict lappend padded [get_full_name [get_property $end endpoint]] [get_full_name $pin]
        incr inserted
        break
      }
    }
    if {!$inserted} {
      break
    }
  }
  dict for {endpoint pins} $padded {
    puts "eco: $endpoint gets [llength $pins] delay cells, ahead of [join [lsort -unique $pins] {, }]"
  }
  set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  puts "eco: [llength $short] ends stay under the hold margin"

  # Unchanged cells are locked, so that legalizing moves only new and
  # resized ones and the wiring of the rest stays valid.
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

  # nets of every new, resized or moved cell lose their wires
  set after [cell_state]
  set rerouted $faulty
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
  puts "eco: [dict size $rerouted] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $results/maze_eco.log \
    -droute_end_iter 64 -verbose 1
  routed_timing 5_3_eco_after
}

source [file join [file dirname [info script]] route_unblock.tcl]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $results/5_3_fillcell.odb
