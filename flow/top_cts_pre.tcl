# Root gates leave the clock net while the tree is built. The builder would otherwise
# balance the top's registers against the partitions' insertion delay branch by branch,
# with a chain of delay buffers in each, and hang the gates deep in the register tree.
# top_cts_post.tcl feeds them ahead of the tree and balances each partition.

source [file join [file dirname [info script]] top_clock_procs.tcl]

set ::root_gate_clocks {}
foreach pair [root_gates] {
  lassign $pair partition gate
  set pin [$gate findITerm CLK]
  lappend ::root_gate_clocks [list [$gate getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 985 "[llength $::root_gate_clocks] root gates taken off the clock net for the tree"
