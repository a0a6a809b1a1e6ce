include = ["signoff/rov_ticket.limits.toml"]
design = "designs/rov_ticket_eco.json"

# The kit's model of this macro has other pin names; ours follows the LEF
[[macro]]
name = "fakeregfile_64x64"
model = "sim/fakeregfile_64x64.v"

# The 1.0 GHz revision: the base's final database after the ECO rounds, proved against the
# base's final netlist
[files]
synth = "build/eco/rov_ticket/base.v"
odb = "build/eco/rov_ticket/final.odb"
gds = "build/eco/rov_ticket/final.gds"

# Only sizes, Vt and buffers may change; the base's netlist, tree, pins and outline stay
[frozen]
start = "build/rov_ticket/final.odb"
keep = ["logic", "clock_tree", "pins", "outline"]

# The rounds change at most 3% of the base's 25,954 instances. Vt swaps are counted by
# eco/eco_changes.py.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 778

# Modes
[[mode]]
name = "func"
sdc = ["eco/rov_ticket/rov_ticket_eco.sdc"]
vars = { ROV_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/rov_ticket/rov_ticket_eco.sdc"]
vars = { ROV_MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the base's final netlist holds the scan chains, so equivalence compares them too; the RTL ties scan_out low"

# Test mode only steers the top's reset synchronizers, and the partitions hold none
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level keeps the same test ports, and no partition logic depends on test mode"

# Pin budgets, those of the base revision in picoseconds: the top port's budget and 75 ps where
# a pin leads straight to a port, 520.8 ps where registers stand on both sides, and 300 ps more
# for the test pins

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "td_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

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
input_ns = [0.0, 0.5208]
output_ns = [0.0, 0.5208]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rs_*"
modes = ["shift"]
input_ns = [0.0, 3.075]
output_ns = [0.0, 3.075]

[[timing.port]]
name = "td_*"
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
