# Extracted parasitics, then the constraints. The SDC comes after the parasitics, as sign-off
# reads them, so that the register that stands for the mean clock arrival is chosen on the
# extracted wires.

array set spef_corner {slow SS typical TT fast FF}

proc read_extracted {folder} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $folder/$::spef_corner($corner).spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
