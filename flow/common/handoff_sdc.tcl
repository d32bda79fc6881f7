# Run once for each mode and corner, with SIGNOFF_MODE naming the mode and
# CORNERS the corner alone, as sign-off reads the SDC. The port delays count
# from the registers' mean arrival, which at_mean_arrival resolves to a
# reference pin from this corner's extracted parasitics, so the written SDC
# needs neither our scripts nor the sign-off command.
set mode $::env(SIGNOFF_MODE)
set scene $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "SDC of mode $mode at $scene: $::env(HANDOFF_SDC)"
