# Layer resistance and capacitance of the top: the partitions' settings, and M8 and M9.
# The platform gives those no resistance, which stops drop analysis of the supply mesh
# on them (PSM-0021), so they take the extraction rules' sheet values.
source [file join [file dirname [info script]] wire_rc.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
