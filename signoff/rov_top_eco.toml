include = ["signoff/rov_top.limits.toml", "signoff/rov_top.flow.toml"]
design = "designs/rov_top_eco.json"

# The 1.0 GHz revision: the base's final database after the ECO rounds, proved against the
# base's final netlist
[files]
synth = "build/eco/rov_top/base.v"
odb = "build/eco/rov_top/final.odb"
gds = "build/eco/rov_top/final.gds"

# Only sizes, Vt and buffers may change; the base's netlist, tree, pins and outline stay
[frozen]
start = "build/rov_top/final.odb"
keep = ["logic", "clock_tree", "pins", "outline"]

# The rounds change at most 3% of the top's own instances: 19,744 logic cells in the base's
# final database, fill, taps and partitions aside. Vt swaps are counted by
# eco/eco_changes.py.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 592

# Modes
[[mode]]
name = "func"
sdc = ["eco/rov_top/rov_top_eco.sdc"]
vars = { ROV_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/rov_top/rov_top_eco.sdc"]
vars = { ROV_MODE = "shift" }

# The kit's model of this macro has other pin names; ours follows the LEF
[[macro]]
name = "fakeregfile_64x64"
model = "sim/fakeregfile_64x64.v"

# Activity from the steady window of the sustained workload
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Hardened partitions at 1.0 GHz, with the views written from their last ECO rounds' routed
# and extracted databases (eco/eco.mk); the levels check reads their ECO sign-off runs
[[macro]]
name = "rov_slice"
lef = "build/eco/rov_slice/rov_slice.lef"
gds = "build/eco/rov_slice/final.gds"
report = "build/signoff/rov_slice_eco/report.json"
lib = { slow = "build/eco/rov_slice/rov_slice_slow.lib", typical = "build/eco/rov_slice/rov_slice_typical.lib", fast = "build/eco/rov_slice/rov_slice_fast.lib" }

[[macro]]
name = "rov_ticket"
lef = "build/eco/rov_ticket/rov_ticket.lef"
gds = "build/eco/rov_ticket/final.gds"
report = "build/signoff/rov_ticket_eco/report.json"
lib = { slow = "build/eco/rov_ticket/rov_ticket_slow.lib", typical = "build/eco/rov_ticket/rov_ticket_typical.lib", fast = "build/eco/rov_ticket/rov_ticket_fast.lib" }
