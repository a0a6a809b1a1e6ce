# Layout picture of a level, supply nets hidden. The detailed view draws cells
# that are smaller than a pixel, which the default view leaves out.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

save_image -width $::env(PICTURE_WIDTH) -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_FILE)
