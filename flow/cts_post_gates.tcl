# Post-tree hook of the ticket unit: its 1,024 word gates each drive 8 flops that lie up
# to 120 um apart, which a gate reaches with 350 ps of slew at TT without a buffer. A
# buffer under each gate (flow/gate_buffers.tcl) comes first, and then the partitions'
# common hook, whose repair sees it.

source $::env(ROV_GATE_BUFFERS_TCL)
insert_gate_buffers $::env(ROV_GATE_BUFFER) $::env(ROV_GATE_SPAN) $::env(ROV_GATE_SPLIT)
estimate_parasitics -placement
source $::env(ROV_CTS_POST_TCL)
