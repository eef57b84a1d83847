source [file join [file dirname [info script]] .. l1d_tag macros.tcl]

# Only the pins' own nets need to cross the column north of port 0's
# forwarding pins: the north banks' reload copy, their castout read bus and
# port 0's bus, about 1,100 nets against 1,659 tracks. Placed freely, the
# buffered lines, their selects and the castout buffer spread over that
# cut and took about 1,950 nets across it. A soft blockage keeps global
# placement south of it; the drivers beside the pins may still go there.
set north_cut 292.0
set sram_x [expr {$core_x1 - $tag_w - 1.08}]
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $north_cut] \
  [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $core_y1]]
$blockage setSoft
