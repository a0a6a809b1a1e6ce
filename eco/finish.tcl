# Fill and extraction of a routed ECO round: the fillers that the round kept stand again under
# their own names, new fillers close the gaps, and the parasitics are extracted as sign-off
# extracts them, one file a corner
#
# ECO_OUTPUT       routed database of the round, without fill
# ECO_FILLERS      fillers kept by the round (name, master, x, y, orientation a line)
# ECO_FINAL        database written with fill
# ECO_PARASITICS   folder that gets SS.spef, TT.spef and FF.spef

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUTPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# Fill
set file [open $::env(ECO_FILLERS)]
foreach filler [split [string trim [read $file]] "\n"] {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
close $file
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(ECO_FINAL)

# Extraction, after the database is written, since it drops the router's patches. ASAP7 has
# one set of rules, so every corner gets the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(ECO_PARASITICS)
write_spef $::env(ECO_PARASITICS)/SS.spef
file copy -force $::env(ECO_PARASITICS)/SS.spef $::env(ECO_PARASITICS)/TT.spef
file copy -force $::env(ECO_PARASITICS)/SS.spef $::env(ECO_PARASITICS)/FF.spef
