"""Copy of a revision's slice views with the typical Liberty emptied, the shift constraints
removed and clk at 1,000 ps in func: python3 THIS REVISION_DIR OUT_DIR"""

import os
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1]) / "rov_slice"
target = Path(sys.argv[2]) / "rov_slice"
if target.exists():
    shutil.rmtree(target)

# The copy links the views, so each file that changes is unlinked before it is written
shutil.copytree(source, target, copy_function=os.link)

(target / "rov_slice_typical.lib").unlink()
(target / "rov_slice_typical.lib").write_bytes(b"")
(target / "rov_slice_shift.sdc").unlink()

func = target / "rov_slice_func.sdc"
text = func.read_text()
func.unlink()
old = "create_clock -name clk -period 1041.6650 "
if text.count(old) != 1:
    raise SystemExit(f"handoff_bad_views: '{old.strip()}' is not in {func} once")
func.write_text(text.replace(old, "create_clock -name clk -period 1000.0000 "))
print(f"handoff_bad_views: {target} has an empty typical Liberty, no shift constraints and clk at 1000 ps")
