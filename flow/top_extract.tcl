# Parasitics of the top's routed wires for its timing ECO, extracted as the final report
# extracts them, in a session of its own so that the ECO's database keeps no extraction

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
