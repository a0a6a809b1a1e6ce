# Hand-off views of one level of one revision: the abstract, the timing view of one corner,
# or the constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(HANDOFF_ODB)

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# Abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# Liberty and the extracted parasitics, the same file at every corner loaded
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The revision's constraints over the built tree. The timing view reads them with
# ROV_TIMING_VIEW set, which leaves out the ports' driving cells, since
# write_timing_model would add a driving cell's delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Timing view of the one corner loaded
if {$view eq "liberty"} {
  set corner $::env(CORNERS)
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  exit
}

# Constraints of one mode, with the budgets' reference register chosen over all three corners
write_sdc -no_timestamp $out/${design}_$::env(ROV_MODE).sdc
