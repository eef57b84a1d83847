# Sizes that one level's floorplan takes from another, in microns; the
# floorplan document derives them.
set ::bank_width 195.426
set ::bank_height 100.440
set ::bank_count 4
set ::bank_channel 10.800

# The tag partition is shorter than the bank column and sits across its
# middle, this far above the column's origin (a multiple of 0.192). The
# pins of bank 0 and bank 3 that lie beyond its ends leave through its
# north and south edges, about 320 at each end.
set ::tag_height 345.060
set ::tag_offset 33.600
# The fill and castout pins are centred this far above the tag partition's
# middle, where its line buffers and castout buffer lie; the top's own
# fill and castout pins follow.
set ::tag_port_offset 85.000

# bank index 0 is the northernmost
proc bank_span {bank} {
  set step [expr {$::bank_height + $::bank_channel}]
  set y0 [expr {($::bank_count - 1 - $bank) * $step}]
  return [list $y0 [expr {$y0 + $::bank_height}]]
}

# channel k lies between banks k and k + 1
proc channel_span {channel} {
  lassign [bank_span [expr {$channel + 1}]] lower_y0 lower_y1
  lassign [bank_span $channel] upper_y0 upper_y1
  return [list $lower_y1 $upper_y0]
}

proc column_height {} {
  return [expr {[lindex [bank_span 0] 1] - [lindex [bank_span 3] 0]}]
}

# The top puts partition origins on a multiple of 0.192, where the M4 to
# M7 tracks of all levels coincide, so bank b lies this far above the
# column's origin.
proc bank_offset {bank} {
  return [expr {round([lindex [bank_span $bank] 0] / 0.192) * 0.192}]
}
