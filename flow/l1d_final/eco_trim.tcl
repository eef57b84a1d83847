# Hold buffers on a path that now misses setup come out where the hold
# slack through them covers their delay. In the final top the line events'
# capture registers came out on an early branch of the register tree, so
# padding that the tree and route stages put in ahead of the clock balance
# costs setup there and no longer buys hold: the end from ln_ready missed
# by 3 ps at sign-off with 138 ps of hold to spare at the fast corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set setup_margin 10
set hold_margin $::env(ECO_HOLD_MARGIN)

proc extracted {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
  puts "trim: $stem setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

extracted 5_4_trim_before

# Each buffer's cost is its delay on the slow path, which its fast delay
# never exceeds; buffers go from the end backwards while the hold slack
# through them covers what has gone, until the end has its margin.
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
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![regexp {^(hold|eco_hold)[0-9_]*$} $name] || $name in $removed} {
      continue
    }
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

if {[llength $removed]} {
  set nets {}
  foreach name $removed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  # the removal takes the wires off the nets that it joins
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "trim: $rerouted nets routed again"
  filler_placement $::env(FILL_CELLS)
  global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
  detailed_route -output_drc $reports/5_4_trim_drc.rpt -droute_end_iter 64 -verbose 1
  extracted 5_4_trim_after
  write_db $results/5_3_fillcell.odb
}
