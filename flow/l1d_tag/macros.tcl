source [file join [file dirname [info script]] .. common macro_util.tcl]

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# one tag SRAM per copy and way
set tags [find_macros_by_name {u_copy(\d)_way(\d)\W+u_ram$} 8]
lassign [macro_size [dict get $tags 0,0]] tag_w tag_h

# One column on the east side, pins west towards the logic. Copy 0 is
# stacked down from the north edge and copy 1 up from the south edge, way
# 0 nearest the middle gap, which holds the arbiter and the line buffers
# and faces the fill and castout pins. On the west side the column lay
# between the logic and the banks' pins, and the router left 113 M6
# spacing and V5 faults where those 3,200 nets came down at its pin edge.
# Neighbours in a stack stand two rows apart: abutted, the wire to each
# SRAM's lowest pin broke the M4 spacing to the SRAM below.
set pitch [expr {$tag_h + 0.54}]
foreach copy {0 1} {
  foreach way {0 1 2 3} {
    if {$copy == 0} {
      set y [expr {$core_y1 - $tag_h - (3 - $way) * $pitch}]
    } else {
      set y [expr {$core_y0 + (3 - $way) * $pitch}]
    }
    place_sram [dict get $tags $copy,$way] [expr {$core_x1 - $tag_w}] $y R0
  }
}

check_macro_overlap
