# Partition views for the top from the routed and extracted database: Liberty for the one
# corner loaded, and the abstract LEF

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The committed constraints, read afresh over the built tree with ROV_TIMING_VIEW set, which
# leaves out the ports' driving cells that write_timing_model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
