# A partition's grid: M1/M2 rails, M5 and M6 straps, supply pins on M6.
# The level's script sets column_pattern and column_count, which find the
# SRAMs whose columns keep M6 free for signals.
source [file join [file dirname [info script]] macro_util.tcl]
source [file join [file dirname [info script]] pdn_util.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 is kept off the SRAM columns but for the band between the north and
# south rows, where M6 straps feed the M5 straps over the SRAMs
set columns [sram_columns [dict values [find_macros_by_name $column_pattern $column_count]]]
lassign [band_between_rows $columns] band_y0 band_y1
puts "grid: M6 band over the SRAM columns from $band_y0 to $band_y1 um"

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset [strap_offset_for_band $band_y0 $band_y1 $m6_width $m6_spacing $m6_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply pins take the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# the flow's pdngen runs next; POST_PDN_TCL takes the blockages away
# Over the columns every second pair of M6 straps stays, 10.8 um apart, so
# that no SRAM pin is fed over more than a few microns of M5; fed from the
# band alone, the data SRAMs saw a static drop of 4.1%.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set pair [expr {2 * $m6_width + $m6_spacing}]
set kept {}
set band_pair [expr {($band_y0 + $band_y1 - $pair) / 2.0}]
for {set y [expr {$band_pair - 2 * $m6_pitch}]} {$y > $core_y0} {set y [expr {$y - 2 * $m6_pitch}]} {
  lappend kept [list [expr {$y - 0.4}] [expr {$y + $pair + 0.4}]]
}
for {set y [expr {$band_pair + 2 * $m6_pitch}]} {$y + $pair < $core_y1} {set y [expr {$y + 2 * $m6_pitch}]} {
  lappend kept [list [expr {$y - 0.4}] [expr {$y + $pair + 0.4}]]
}
block_layer_over_columns M6 $columns [list $band_y0 $band_y1] $kept
