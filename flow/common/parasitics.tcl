# Parasitics of the final layout for the one corner of this session. The
# platform's extraction rules hold a single model, so each corner takes
# model 0 and the files differ only in name.
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "parasitics: one corner a session, not $corner"
}

read_db $results/6_final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

file mkdir $results/views
write_spef $results/views/${design}_final_$corner.spef
