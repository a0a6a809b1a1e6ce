"""Bad slice and top for scripts/check_structure.py: openroad -python -exit THIS LEVEL GOOD.odb BAD.odb"""

import re
import sys

import odb

level, good, bad = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

if level == "rov_slice":
    # Every cell that has one takes its SLVT twin
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_(R|L)$", "_SL", name))
        if not name.endswith("_SL") and twin is not None and twin.getName() != name:
            inst.swapMaster(twin)
            swapped += 1

    # The core loses its upper half, so the same cells fill twice the share of it
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), (core.yMin() + core.yMax()) // 2))
    print(f"structure_bad: {swapped} cells to SLVT, core halved")

elif level == "rov_top":
    # Slices 2 and 3 take the clock ahead of their root gates, and slice 3 moves 10 um east
    for index in (2, 3):
        partition = block.findInst(f"u_slice{index}")
        clock_pin = partition.findITerm("clk")
        gate = next(t.getInst() for t in clock_pin.getNet().getITerms() if t.isOutputSignal())
        clock_pin.disconnect()
        clock_pin.connect(gate.findITerm("CLK").getNet())
    partition = block.findInst("u_slice3")
    x, y = partition.getLocation()
    partition.setPlacementStatus("PLACED")
    partition.setLocation(x + 10 * units, y)
    partition.setPlacementStatus("FIRM")
    print("structure_bad: u_slice2 and u_slice3 clocked ahead of their root gates, u_slice3 10 um east")

else:
    sys.exit(f"structure_bad: no bad case for {level}")

odb.write_db(db, bad)
