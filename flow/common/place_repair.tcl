# Setup repair at placement, after the flow's design repair: the worst
# paths are weak gates on long wires, which sizing and buffering mend
# before the clock tree. Detailed placement legalizes what it adds.
if {[env_var_exists_and_non_empty PORT_DRIVER_DISTANCE]} {
  source [file join [file dirname [info script]] port_drivers.tcl]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max
report_tns
