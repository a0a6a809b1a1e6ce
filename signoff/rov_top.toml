include = ["signoff/rov_top.limits.toml", "signoff/rov_top.flow.toml"]
design = "design.json"

# The kit's model of this macro has other pin names; ours follows the LEF
[[macro]]
name = "fakeregfile_64x64"
model = "sim/fakeregfile_64x64.v"

# Activity from the steady window of the sustained workload
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Hardened partitions; their views come from each level's own run
[[macro]]
name = "rov_slice"

[[macro]]
name = "rov_ticket"
