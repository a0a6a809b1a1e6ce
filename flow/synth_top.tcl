# Partition black boxes
# Their instances would carry the modules' parameters into the netlist, which the timer's
# Verilog reader refuses, so they go.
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

# Partition resets, the core reset's third stages and the root gates' enable copies
# The five registered partition resets hold the same value, and so do the seven
# third-stage copies behind the core reset synchronizer's second stage, and each root
# gate's enable and the copies of it beside the retire stages. Synthesis would merge
# each group into one flop that drives ports, partitions or gate enables across the
# die. Each is kept apart, to stand beside what it gates. The flops are split into
# single bits first, because wreduce folds equal bits of one cell whatever its keep
# attribute.
set kept_flops {w:slice_rst_n %ci1 w:ticket_rst_n %ci1 w:*stage3 %ci1 rov_root_gate*/w:enable %ci1 w:*enable_copy %ci1}
simplemap {*}$kept_flops
setattr -set keep 1 {*}$kept_flops
