# One mode's constraints on the final layout, written out whole so that
# they read without the procedures that the source constraints call. The port
# budgets count from the tree's mean arrival, which is taken from the
# routed parasitics at every corner.
source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(LAYOUT_MODE)
set constraints $::env(LAYOUT_MODE_SDC)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef

# the budgets follow the built tree, as from the clock tree stage on
set ::clock_tree_built 1
read_sdc $constraints
report_worst_slack -max
report_worst_slack -min

file mkdir $results/views
write_sdc $results/views/${design}_final_$mode.sdc
