"""RTL with one reset removed, for scripts/fourstate.py: python3 THIS RTL_DIR OUT_DIR"""

import re
import shutil
import sys
from pathlib import Path

# The shader port's entry requests lose their reset, so sw<k>_ready stays unknown when idle
FILE = "rov_crossbar_port.sv"
RESET_LINE = re.compile(r"(if \(!rst_n\) begin\n)\s*request\[e\] <= '0;\n")

source = Path(sys.argv[1])
copy = Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy)

text = (copy / FILE).read_text()
changed, count = RESET_LINE.subn(r"\1", text)
if count != 1:
    sys.exit(f"fourstate_reset_removed: expected one reset of request[e] in {FILE}, found {count}")
(copy / FILE).write_text(changed)
print(f"fourstate_reset_removed: {copy / FILE} without the reset of request[e]")
