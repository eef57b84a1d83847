# The routed level's views for the level above: a LEF abstract and a
# Liberty model of the one corner that this session loads. The model is
# timed from the final parasitics, without the ports' driving cells,
# which would otherwise be counted into every arc.
source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not $corner"
}

set channel [open $results/6_final.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $results/6_9_views.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

load_design 6_final.odb 6_9_views.sdc
read_spef -corner $corner $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The model holds the nominal delays of its corner. The level above
# applies its own derates to the model's arcs, early for hold and late for
# setup; a model written with the late derate in it made the top read a
# bank's clock-to-output 10% late at the fast corner (194 ps against 166
# in the flat analysis), so that its hold repair left 30 ps misses.
unset_timing_derate
report_worst_slack -max
report_worst_slack -min
# the views go to a folder of their own, since the GDS merge reads every LEF beside the layout
file mkdir $results/views
write_timing_model -corner $corner -library_name ${design}_$corner $results/views/${design}_final_$corner.lib
# The clock's arrival at the level's registers and SRAMs behind its clk
# pin, nominal like the model, which the top's tree balances its own
# registers against.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "views: no clock arrival at a register"
}
set channel [open $results/views/${design}_final_$corner.clock w]
puts $channel "# clock arrival from the clk pin at [llength $arrivals] register and SRAM clock pins, ps: min mean max"
puts $channel [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/${design}_final.lef
}
