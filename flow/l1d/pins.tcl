source [file join [file dirname [info script]] .. common macro_util.tcl]
source [file join [file dirname [info script]] .. common pin_util.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set assigned {}
proc assign {edge from to groups} {
  upvar assigned assigned
  pins_along_edge $edge $from $to $groups
  foreach group $groups {
    lappend assigned {*}$group
  }
}

# West: the load/store unit. Line events and store writes enter in the
# south quarter, so that the store buffer sits by the south channel, the
# one channel that no forwarding bus reserves, through which its copy for
# the banks' east edges crosses. With the store pins north of the middle
# that copy took the north channel and overflowed it. The returns and the
# clock lie around the middle, by the return registers, and the requests
# north of them.
assign left [expr {$core_y0 + 2}] [expr {$core_y1 - 2}] [list \
  [port_names {ln_*}] \
  [port_names {st_*}] \
  [port_names {ld1_ret_*}] \
  [port_names {clk rst_n}] \
  [port_names {ld0_ret_*}] \
  [port_names {ld1_req_*}] \
  [port_names {ld0_req_*}]]

# north: APB, over the west strip where its registers sit
assign top [expr {$core_x0 + 1}] [expr {$core_x0 + 21}] [list [port_names {pclk presetn apb_*}]]

# south: scan
assign bottom [expr {$core_x0 + 1}] [expr {$core_x0 + 21}] [list [port_names {scan_en scan_in[*] scan_out[*]}]]

# East: L2, level with the tag partition's own fill and castout pins,
# which the partition puts on every second M6 track out from a centre
# tag_port_offset above its middle. The partition lies where the macro
# script puts it.
set column_y [expr {round(($core_y0 + $core_y1 - [column_height]) / 2.0 / 0.192) * 0.192}]
set middle [expr {$column_y + $::tag_offset + $::tag_height / 2.0 + $::tag_port_offset}]
set fill [port_names {fill_valid fill_ready fill_addr[*] fill_half fill_last fill_state[*] fill_poison fill_data[*]}]
set castout [port_names {co_*}]
assign right [expr {$middle - 2 - 0.128 * [llength $fill]}] [expr {$middle - 2}] [list $fill]
assign right [expr {$middle + 2}] [expr {$middle + 2 + 0.128 * [llength $castout]}] [list $castout]

check_all_ports_assigned $assigned
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
fix_all_pins
