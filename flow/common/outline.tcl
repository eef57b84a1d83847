# Sizes that one level's floorplan takes from another, in microns; the
# floorplan document derives them.
set ::bank_width 193.536
set ::bank_height 100.440
set ::bank_count 4
set ::bank_channel 10.800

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

# The top puts partition origins on a multiple of 0.192, where the M4 to
# M7 tracks of all levels coincide, so bank b lies this far above the tag
# partition's origin.
proc bank_offset {bank} {
  return [expr {round([lindex [bank_span $bank] 0] / 0.192) * 0.192}]
}
