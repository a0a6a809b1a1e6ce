# The partitions are black boxes at the top. Their instances would carry the modules'
# parameters into the netlist, which the timer's Verilog reader refuses, so they go.
foreach cell_type $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$cell_type] "\n"] {
    if {[regexp {^\s+parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$cell_type
  }
}
