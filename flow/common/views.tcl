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
report_worst_slack -max
report_worst_slack -min
# the views go to a folder of their own, since the GDS merge reads every LEF beside the layout
file mkdir $results/views
write_timing_model -corner $corner -library_name ${design}_$corner $results/views/${design}_final_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/${design}_final.lef
}
