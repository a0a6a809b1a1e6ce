# rov_top: files, modes and test structures from the implementation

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties the top's own scan outputs low and passes the partitions' chains through"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test mode each synchronized reset follows its port, so the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released on clk by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "register reset, asserted asynchronously and released on aclk by a two-flop synchronizer"
