"""Copies of the levels' constraints without the shift-mode mend of the clock gates, as they
stood before it: python3 THIS CONSTRAINTS_DIR OUT_DIR LEVEL..."""

import pathlib
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

mend = 'if {$rov_mode eq "shift"} {\n    rov_open_clock_gates\n}\n'
for level in sys.argv[3:]:
    text = (source / f"{level}.sdc").read_text()
    if text.count(mend) != 1:
        raise SystemExit(f"shift_gates_closed: the mend is not in {source / f'{level}.sdc'} once")
    (target / f"{level}.sdc").write_text(text.replace(mend, ""))
    print(f"shift_gates_closed: {target / f'{level}.sdc'} leaves the clock gates' SE pins at 1 in shift")
(target / "rov_modes.tcl").write_text((source / "rov_modes.tcl").read_text())
