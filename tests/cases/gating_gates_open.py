"""RTL with clock gates and retire readies held open, for make check-gating: python3 THIS RTL_DIR OUT_DIR"""

import shutil
import sys
from pathlib import Path

# Every retire stage's main gate is open on every edge, both retire readies lose their
# root-gate enable copy, and slice 2's root gate never closes
CHANGES = [
    ("rov_retire_stage.sv",
     "assign main_open = out_valid ? out_ready : in_valid;",
     "assign main_open = 1'b1;"),
    ("rov_top.sv",
     "assign retire_ready[s] = ticket_rt_ready[s] & stage_ticket_enable[s];",
     "assign retire_ready[s] = ticket_rt_ready[s];"),
    ("rov_top.sv",
     "assign slice_rt_ready[s] = stage_ready[s] & stage_slice_enable[s];",
     "assign slice_rt_ready[s] = stage_ready[s];"),
    ("rov_top.sv",
     ".wake       (crossbar_wake[s] | !slice_idle[s] | force_on[s]),",
     ".wake       (crossbar_wake[s] | !slice_idle[s] | force_on[s] | (s == 2)),"),
]

source = Path(sys.argv[1])
copy = Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy)

for name, old, new in CHANGES:
    text = (copy / name).read_text()
    if text.count(old) != 1:
        sys.exit(f"gating_gates_open: expected one '{old}' in {name}, found {text.count(old)}")
    (copy / name).write_text(text.replace(old, new))
    print(f"gating_gates_open: {copy / name}: {new}")
