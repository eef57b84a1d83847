source [file join [file dirname [info script]] .. common macro_util.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

lassign [core_box] core_x0 core_y0 core_x1 core_y1

set banks [find_macros_by_name {^u_bank(\d)$} 4]
set tag [dict get [find_macros_by_name {^u_tag$} 1] {}]
lassign [macro_size [dict get $banks 0]] bank_w bank_h
lassign [macro_size $tag] tag_w tag_h

# East to west: a gap with rows for the fill and castout port buffers, the
# tag partition, the vertical channel, the bank column, and the west strip,
# which takes what is left. The column leaves equal margins north and south.
set east_gap 4.32
set channel $::bank_channel
set tag_x [expr {$core_x1 - $east_gap - $tag_w}]
set bank_x [expr {$tag_x - $channel - $bank_w}]
set column_y [expr {($core_y0 + $core_y1 - [column_height]) / 2.0}]
puts "top: west strip [format %.2f [expr {$bank_x - $core_x0}]] um, column from y = [format %.2f $column_y] um"

# Partition origins go on a multiple of 0.192 um, where the M4 to M7
# tracks of the top and of the partitions coincide. Each bank and the tag
# partition lie at fixed offsets above the column's origin, which the tag
# partition's pins take as well, so that every crossing of the vertical
# channel is level.
proc on_track_grid {value} {
  return [expr {round($value / 0.192) * 0.192}]
}

set tag_x [on_track_grid $tag_x]
set column_y [on_track_grid $column_y]
if {abs($tag_h - $::tag_height) > 0.001} {
  error "top: the tag partition is $tag_h um tall, the outline says $::tag_height um"
}
place_partition $tag $tag_x [expr {$column_y + $::tag_offset}] R0
foreach bank {0 1 2 3} {
  place_partition [dict get $banks $bank] [on_track_grid $bank_x] [expr {$column_y + [bank_offset $bank]}] R0
}

# The channels between the banks carry the crossing nets on M2, M4 and M6
# and, in the final drop, the forwarding buses. Cells there took M2 and
# the ends of the channels' wires, and the north and middle channels
# overflowed, so global placement keeps out of the channels. The blockage
# is soft: legalizing and repair may still put buffers there, and the
# channels' tap cells stay.
foreach upper {0 1 2} {
  set upper_box [[dict get $banks $upper] getBBox]
  set lower_box [[dict get $banks [expr {$upper + 1}]] getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$upper_box xMin] [$lower_box yMax] \
    [$upper_box xMax] [$upper_box yMin]]
  $blockage setSoft
  puts "top: channel below u_bank$upper kept free of placed cells"
}

# The vertical channel between the bank column and the tag partition
# carries the hops between them and the requests' last stretch to the tag
# partition's pins. Global placement put over 3,000 of the top's cells
# there (the load ports' request registers and store-order compare, pulled
# towards the tag partition's pins, and their buffers), and its wires
# filled the middle channel. It is kept free the same way.
set column_box [[dict get $banks 0] getBBox]
set tag_box [$tag getBBox]
set blockage [odb::dbBlockage_create [ord::get_db_block] [$column_box xMax] [$tag_box yMin] \
  [$tag_box xMin] [$tag_box yMax]]
$blockage setSoft
puts "top: vertical channel kept free of placed cells"

# Beside the ends of the column the tag partition leaves room that the
# top's wires to the end banks cross, and east of it lie the rows of the
# fill and castout port buffers. Global placement had pulled the line
# events' skid registers into the first and a load port's request
# registers into the second, which the top's wires reach only around the
# partition, so these areas are kept free the same way, but for the rows
# beside the fill and castout pins: kept free too, those rows pushed the
# ports' buffers away, and their wires crowded the partition's edge.
set free_x1 [ord::microns_to_dbu [lindex [core_box] 2]]
set column_y0 [[[dict get $banks 3] getBBox] yMin]
set column_y1 [[[dict get $banks 0] getBBox] yMax]
set ports_y [expr {([$tag_box yMin] + [$tag_box yMax]) / 2 + [ord::microns_to_dbu $::tag_port_offset]}]
set ports_y0 [expr {$ports_y - [ord::microns_to_dbu 50]}]
set ports_y1 [expr {$ports_y + [ord::microns_to_dbu 50]}]
foreach {x0 y0 y1} [list [$column_box xMax] $column_y0 [$tag_box yMin] \
    [$column_box xMax] [$tag_box yMax] $column_y1 \
    [$tag_box xMax] [$tag_box yMin] $ports_y0 [$tag_box xMax] $ports_y1 [$tag_box yMax]] {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $free_x1 $y1]
  $blockage setSoft
}
puts "top: areas beside the column's ends and east of the tag partition, but for its ports, kept free of placed cells"

check_macro_overlap
