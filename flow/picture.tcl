# Layout picture of a level, 480 pixels across, VDD hidden

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

save_image -width 480 -display_option {{Nets/Power} false} $::env(PICTURE_FILE)
