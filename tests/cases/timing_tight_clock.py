"""Copy of the top's constraints with clk at 700 ps and aclk at twice that, for the flat timing check:
python3 THIS CONSTRAINTS_DIR OUT_DIR"""

import pathlib
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

text = (source / "rov_top.sdc").read_text()
for old, new in [("set clk_period 1041.665\n", "set clk_period 700\n"),
                 ("set aclk_period 2083.33\n", "set aclk_period 1400\n")]:
    if text.count(old) != 1:
        raise SystemExit(f"timing_tight_clock: '{old.strip()}' is not in {source / 'rov_top.sdc'} once")
    text = text.replace(old, new)
(target / "rov_top.sdc").write_text(text)
(target / "rov_modes.tcl").write_text((source / "rov_modes.tcl").read_text())
print(f"timing_tight_clock: {target / 'rov_top.sdc'} has clk at 700 ps")
