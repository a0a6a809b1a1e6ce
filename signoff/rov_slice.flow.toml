# rov_slice: files, modes and test structures from the implementation

[files]
synth = "build/rov_slice/synth.v"
odb = "build/rov_slice/final.odb"
gds = "build/rov_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rov_slice.sdc"]
vars = { ROV_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rov_slice.sdc"]
vars = { ROV_MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# Test mode only steers the top's reset synchronizers, and the partitions hold none
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level keeps the same test ports, and no partition logic depends on test mode"

# Pin budgets, derived with the constraints: half the period where registers stand on both sides,
# the top port's budget and 75 ps where a pin leads straight to a port, and 300 ps more for the
# test pins, which come across the top from the east edge

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 3.075]
output_ns = [0.0, 3.075]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
