source [file join [file dirname [info script]] .. common macro_util.tcl]
source [file join [file dirname [info script]] .. common pin_util.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

# The partition lies across the middle of the bank column, tag_offset
# above its origin. Each bank's reload copy, castout read and grants face
# that bank, line events come through the south channel, and the
# forwarding buses of the final drop through the north and middle ones.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
if {abs(($die_y1 - $die_y0) - $::tag_height) > 0.001} {
  error "pins: the tag partition is [expr {$die_y1 - $die_y0}] um tall, the outline says $::tag_height um"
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
set end_margin 1.0
set beyond(north) {}
set beyond(south) {}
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
    set y [expr {$offset + $y - $::tag_offset}]
    # beyond the partition's ends: the north or south edge
    if {$y > $die_y1 - $end_margin} {
      lappend beyond(north) [list $port $y]
      continue
    }
    if {$y < $die_y0 + $end_margin} {
      lappend beyond(south) [list $port $y]
      continue
    }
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

# The top takes each pin beyond an end north or south, then west to the
# bank's edge, so the pins that lie further out go further east and no
# two wires cross. M5, every second track.
set m5_pitch 0.096
foreach edge {north south} {
  set order [lsort -real -index 1 [expr {$edge eq "north" ? "-increasing" : "-decreasing"}] $beyond($edge)]
  set count [llength $order]
  set length [expr {$count * $m5_pitch}]
  if {$length > $die_x1 - $die_x0 - 4.0} {
    error "pins: $count pins on the $edge edge need $length um"
  }
  set x [expr {0.012 + 0.048 * ceil(($die_x0 + 2.0 - 0.012) / 0.048)}]
  set pin_y [expr {$edge eq "north" ? $die_y1 - 0.042 : $die_y0 + 0.042}]
  foreach item $order {
    place_pin -pin_name [lindex $item 0] -layer M5 -location [list $x $pin_y] -pin_size {0.024 0.084}
    lappend assigned [lindex $item 0]
    set x [expr {$x + $m5_pitch}]
  }
  puts "pins: $count pins of the end banks on the $edge edge, [format %.1f $length] um"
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
  set centre [expr {([bank_offset $lower] + $::bank_height + [bank_offset $upper]) / 2.0 - $::tag_offset}]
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

# Requests and their returns, and the line events, face the store pins of
# bank 2, just south of the middle, where the arbiter, the grants and the
# line control lie, and the fill and castout pins keep the line buffers
# north of them. With the line buffers in the middle, the placer put the
# control at one end, and the requests missed their budget by 108 to 160
# ps after routing; the line events, between banks 3 and 2, missed by 42
# ps. The top's wires reach them through a channel and the vertical
# channel.
assign left [expr {[lindex $free(2) 0] + 1}] [expr {[lindex $free(2) 1] - 1}] [list [port_names {ld0_* ld1_* st_*}] \
  [port_names ln_*]]

# south channel: settings, events and scan
assign left [expr {[lindex $span(3) 1] + 1}] [expr {[lindex $span(2) 0] - 1}] \
  [list [port_names {init_done way_disable[*] inj_* lose[*] fill_dropped fill_orphan scan_en scan_in[*] scan_out[*]}]]

# East edge: fill and castout, registered next to their pins, which are
# centred tag_port_offset above the middle. The SRAM column covers this
# edge, so they cross it on M6, on every second track from their centre
# outwards, fill below and castout above.
set centre [expr {($die_y0 + $die_y1) / 2.0 + $::tag_port_offset}]
set m6_pitch 0.128
set fill [port_names {fill_valid fill_ready fill_addr[*] fill_half fill_last fill_state[*] fill_poison fill_data[*]}]
set castout [port_names {co_*}]
foreach group [list $fill $castout] direction {-1 1} {
  set y [expr {0.016 + 0.064 * round(($centre + $direction * 2.0 - 0.016) / 0.064)}]
  foreach port $group {
    place_pin -pin_name $port -layer M6 -location [list [expr {$die_x1 - 0.035}] $y] -pin_size {0.070 0.032}
    lappend assigned $port
    set y [expr {$y + $direction * $m6_pitch}]
  }
}

check_all_ports_assigned $assigned
place_pins -hor_layers {M4 M6} -ver_layers {M5}
fix_all_pins
