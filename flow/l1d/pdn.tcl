source [file join [file dirname [info script]] .. common macro_util.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps for the top's own rows, M7 to M9 over everything.
# M8 and M9 carry the power and hold the supply pins. The cut pitches keep
# the vias of wide straps at the spacing that the rule deck asks for.
# Each partition's current comes up through the M7 straps that cross its
# M6 pins, so M8 straps run every 5.4 um to keep those M7 stretches short;
# M7 keeps its pitch for the top's routing over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {l1d_bank l1d_tag} \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
