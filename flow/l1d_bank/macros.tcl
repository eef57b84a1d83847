source [file join [file dirname [info script]] .. common macro_util.tcl]

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# data and check-bit SRAMs by sub-bank and way
set data [find_macros_by_name {u_sub(\d)\W+u_data(\d)\W+u_ram$} 8]
set check [find_macros_by_name {u_sub(\d)\W+u_check(\d)\W+u_ram$} 8]

lassign [macro_size [dict get $data 0,0]] data_w data_h
lassign [macro_size [dict get $check 0,0]] check_w check_h

# each sub-bank is half the core: two data columns with the logic channel between
set half [expr {($core_x1 - $core_x0) / 2.0}]
set channel [expr {$half - 2 * $data_w}]
puts "bank: sub-bank width $half um, channel width $channel um"

# Ways 0 and 1 form the west column, 2 and 3 the east column, odd ways
# sit in the south row, and all pins face the channel. The south row is
# flipped, so that the read ports of all four ways lie next to the band
# between the rows and the read data stay out of the channel's ends. The
# check-bit SRAMs sit back to back at the ends of the channel, beside the
# address and control pins, with their own pins towards the walls.
# The south data row stands two rows above the core's edge. Flush with
# it, wires along the south edge found no M6 track past the foot of a pin
# edge, and the router left a short there.
set foot 0.54

foreach sub {0 1} {
  set west [expr {$core_x0 + $sub * $half}]
  set east [expr {$west + $half - $data_w}]
  set centre [expr {round(($west + $data_w + $channel / 2.0) * 1000) / 1000.0}]
  foreach way {0 1 2 3} {
    set column [expr {$way / 2}]
    set south [expr {$way % 2}]

    set x [expr {$column ? $east : $west}]
    set y [expr {$south ? $core_y0 + $foot : $core_y1 - $data_h}]
    set orient [lindex [expr {$south ? {R180 MX} : {MY R0}}] $column]
    place_sram [dict get $data $sub,$way] $x $y $orient

    set x [expr {$column ? $centre : $centre - $check_w}]
    set y [expr {$south ? $core_y0 : $core_y1 - $check_h}]
    set orient [lindex {R0 MY} $column]
    place_sram [dict get $check $sub,$way] $x $y $orient
  }
}

check_macro_overlap
