source [file join [file dirname [info script]] .. common fastroute.tcl]

# The forwarding selects add vertical wiring inside the partition's narrow
# column: the base netlist's global route used 89% of M3 and 84% of M5, the
# final one asked for 97% and 94% with the horizontal layers near half
# full. M3 and M5 keep a smaller reserve than the other layers.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
