source [file join [file dirname [info script]] .. common fastroute.tcl]

# Tracks of the forwarding buses, which the final drop routes from the
# tag partition's west pins to the west strip: port 0's 257 wires
# through the north channel and port 1's through the middle one, taken
# from M2, M4 and M6 in proportion to their tracks, on top of the layers' own
# margins, from the west edge of the core to the tag partition. The
# floorplan reads this file before the partitions are placed, when there
# is no channel yet.
set block [ord::get_db_block]
if {[[$block findInst u_tag] isPlaced]} {
  set tag [[$block findInst u_tag] getBBox]
  set core [$block getCoreArea]
  foreach {upper_bank lower_bank} {u_bank0 u_bank1 u_bank1 u_bank2} {
    set upper [[$block findInst $upper_bank] getBBox]
    set lower [[$block findInst $lower_bank] getBBox]
    set y0 [ord::dbu_to_microns [$lower yMax]]
    set y1 [ord::dbu_to_microns [$upper yMin]]
    set region [list [ord::dbu_to_microns [$core xMin]] $y0 [ord::dbu_to_microns [$tag xMin]] $y1]

    set forward_wires 257
    set tracks 0
    foreach layer {M2 M4 M6} {
      set pitch [ord::dbu_to_microns [[[$block getTech] findLayer $layer] getPitch]]
      set tracks [expr {$tracks + ($y1 - $y0) / $pitch}]
    }
    set share [expr {double($forward_wires) / $tracks}]
    foreach {layer margin} {M2 0.25 M4 0.25 M6 0.10} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment [expr {min(1.0, $margin + $share)}]
    }
    puts [format "fastroute: %.0f%% of the M2, M4 and M6 tracks between %s and %s kept for a forwarding bus" \
      [expr {100 * $share}] $upper_bank $lower_bank]
  }
}
