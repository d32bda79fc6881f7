# EXTRACTION OF ONE DATABASE
# For the top's threshold voltage ECO in the final stage
# (flow/tru_top/vt_eco.tcl), and the route ECO (flow/tru_top/route_eco.tcl),
# which the flow does not run at present.
# Reads RESULTS_DIR/EXTRACT_DB.odb and writes RESULTS_DIR/EXTRACT_DB.spef
# with the platform's extraction rules. It is a session of its own, since a
# database written after an extraction in the same session once failed
# sign-off's routing rules across a block (stepping B of tru_bank).
set name $::env(EXTRACT_DB)
read_db $::env(RESULTS_DIR)/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$name.spef
puts "Extracted $name.odb to $name.spef"
