source [file join [file dirname [info script]] .. common macro_util.tcl]
source [file join [file dirname [info script]] .. common pin_util.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

# The partition spans the bank column, so its y coordinates are those of
# the column. Each bank's reload copy, castout read and grants face that
# bank, line events come through the south channel, and the forwarding
# buses of the final drop through the north and middle ones.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set column_height [expr {[lindex [bank_span 0] 1] - [lindex [bank_span 3] 0]}]
if {abs(($die_y1 - $die_y0) - $column_height) > 0.001} {
  error "pins: the tag partition is [expr {$die_y1 - $die_y0}] um tall, the bank column $column_height um"
}

set assigned {}
proc assign {edge from to groups} {
  upvar assigned assigned
  pins_along_edge $edge $from $to $groups
  foreach group $groups {
    lappend assigned {*}$group
  }
}

# east-edge pins of the bank's abstract: name to layer, centre y and size
proc bank_east_pins {lef} {
  set channel [open $lef]
  set width {}
  set pins {}
  set pin {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      SIZE {
        if {$width eq {}} {
          set width [lindex $fields 1]
        }
      }
      PIN {
        set pin [lindex $fields 1]
        set layer {}
        set box {}
      }
      LAYER {
        set layer [lindex $fields 1]
      }
      RECT {
        if {$pin ne {} && $box eq {}} {
          set box [lrange $fields 1 4]
          lassign $box x0 y0 x1 y1
          if {abs($x1 - $width) < 1e-6} {
            dict set pins $pin [list $layer [expr {($y0 + $y1) / 2.0}] \
              [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
          }
        }
      }
      END {
        if {[lindex $fields 1] eq $pin} {
          set pin {}
        }
      }
    }
  }
  close $channel
  if {![dict size $pins]} {
    error "pins: no east-edge pins in $lef"
  }
  return $pins
}

# Each bank's buses are placed level with the bank's own pins, on the
# same layer, so that every hop across the vertical channel is straight.
set bank_pins [bank_east_pins $::env(BANK_ABSTRACT)]
set bits_per_bank {}
dict for {name value} $bank_pins {
  if {[regexp {^(gnt_\w+)\[\d+\]$} $name -> bus]} {
    dict incr bits_per_bank $bus
  }
}
set reload_y {}
foreach bank {0 1 2 3} {
  set offset [bank_offset $bank]
  set low {}
  set high {}
  foreach port [port_names [list rl${bank}_* cr${bank}_* gnt_*]] {
    regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
    if {[string match gnt_* $bus]} {
      set bits [dict get $bits_per_bank $bus]
      if {$bit / $bits != $bank} {
        continue
      }
      set bank_port "$bus\[[expr {$bit % $bits}]\]"
    } else {
      set bank_port "[string range $bus 0 1][string range $bus 3 end]\[$bit\]"
    }
    if {![dict exists $bank_pins $bank_port]} {
      error "pins: the bank has no east-edge pin $bank_port for $port"
    }
    lassign [dict get $bank_pins $bank_port] layer y width height
    set y [expr {$offset + $y}]
    # an even number of nanometres, so that the shape's centre lies on the grid
    set width [expr {ceil($width * 500 - 1e-6) / 500.0}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$die_x0 + $width / 2.0}] $y] \
      -pin_size [list $width $height]
    lappend assigned $port
    set low [expr {$low eq {} ? $y : min($low, $y)}]
    set high [expr {$high eq {} ? $y : max($high, $y)}]
    if {[string match rl* $bus]} {
      dict lappend reload_y $bank $y
    }
    lappend bank_y($bank) $y
  }
  set span($bank) [list $low $high]

  # the widest stretch between them, which faces the bank's store pins
  set ys [lsort -real $bank_y($bank)]
  set free($bank) {0 0}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    if {$y1 - $y0 > [lindex $free($bank) 1] - [lindex $free($bank) 0]} {
      set free($bank) [list $y0 $y1]
    }
  }
}

# Forwarding buses: port 0's through the north channel and port 1's
# through the middle one, each 14.8 um on its channel's centre. The
# reload pins of the banks beside them must stay 2.2 um clear, since the
# final drop routes every wire of a bus through its channel.
foreach name [port_names {fwd_valid[*] fwd_data[*]}] {
  if {![regexp {^fwd_data\[(\d+)\]\[\d+\]$} $name -> port]} {
    regexp {\[(\d+)\]$} $name -> bit
    set port [expr {[string match fwd_valid* $name] ? $bit : $bit / 256}]
  }
  lappend forward($port) $name
}
foreach port {0 1} {
  set upper $port
  set lower [expr {$port + 1}]
  set centre [expr {([bank_offset $lower] + $::bank_height + [bank_offset $upper]) / 2.0}]
  set forward_y0($port) [expr {$centre - 7.4}]
  set forward_y1($port) [expr {$centre + 7.4}]
  foreach bank [list $upper $lower] {
    foreach y [dict get $reload_y $bank] {
      if {$y > $forward_y0($port) - 2.2 && $y < $forward_y1($port) + 2.2} {
        error "pins: a reload pin of bank $bank at y = $y is within 2.2 um of the forwarding pins of port $port"
      }
    }
  }
  assign left $forward_y0($port) $forward_y1($port) [list $forward($port)]
}
set fwd_y0 $forward_y0(1)
set fwd_y1 $forward_y1(1)
assign left [expr {[lindex $span(2) 1] + 1}] [expr {$fwd_y0 - 0.5}] [list [port_names {lk0_* lk1_* rst_n}]]
assign left [expr {$fwd_y1 + 0.5}] [expr {[lindex $span(1) 0] - 1}] [list [port_names clk]]

# Requests and their returns face the store pins of banks 2 and 1,
# either side of the middle, so that the arbiter between them lies near
# the middle and its grants reach the banks at both ends in time. The
# top's wires reach them through a channel and the vertical channel.
assign left [expr {[lindex $free(2) 0] + 1}] [expr {[lindex $free(2) 1] - 1}] [list [port_names {ld0_* ld1_*}]]
assign left [expr {[lindex $free(1) 0] + 1}] [expr {[lindex $free(1) 1] - 1}] [list [port_names st_*]]

# south channel: line events, settings, events and scan
assign left [expr {[lindex $span(3) 1] + 1}] [expr {[lindex $span(2) 0] - 1}] \
  [list [port_names {ln_* init_done way_disable[*] inj_* lose[*] fill_dropped fill_orphan scan_en scan_in[*] scan_out[*]}]]

# east edge: fill and castout, registered next to their pins, which face
# the gap between the two SRAM stacks
set middle [expr {($die_y0 + $die_y1) / 2.0}]
assign right [expr {$middle - 46}] [expr {$middle - 2}] [list [port_names {fill_valid fill_ready fill_addr[*] fill_half fill_last fill_state[*] fill_poison fill_data[*]}]]
assign right [expr {$middle + 2}] [expr {$middle + 46}] [list [port_names {co_*}]]

check_all_ports_assigned $assigned
place_pins -hor_layers {M4 M6} -ver_layers {M5}
fix_all_pins
