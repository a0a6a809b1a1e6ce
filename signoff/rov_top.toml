include = ["signoff/rov_top.limits.toml", "signoff/rov_top.flow.toml"]
design = "design.json"

[files]
synth = "build/rov_top/synth.v"
odb = "build/rov_top/final.odb"
gds = "build/rov_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rov_top.sdc"]
vars = { ROV_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rov_top.sdc"]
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

# Hardened partitions, with the views written from their routed and extracted databases
[[macro]]
name = "rov_slice"
lef = "build/rov_slice/rov_slice.lef"
gds = "build/rov_slice/final.gds"
lib = { slow = "build/rov_slice/rov_slice_slow.lib", typical = "build/rov_slice/rov_slice_typical.lib", fast = "build/rov_slice/rov_slice_fast.lib" }

[[macro]]
name = "rov_ticket"
lef = "build/rov_ticket/rov_ticket.lef"
gds = "build/rov_ticket/final.gds"
lib = { slow = "build/rov_ticket/rov_ticket_slow.lib", typical = "build/rov_ticket/rov_ticket_typical.lib", fast = "build/rov_ticket/rov_ticket_fast.lib" }
