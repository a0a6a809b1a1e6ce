"""Too many Vt swaps for eco/eco_changes.py: openroad -python -exit THIS GOOD.odb BAD.odb"""

import sys

import odb

# RVT cells spread over the block take their SLVT twins, in place and at the same size, until 4%
# of the standard cells have changed against the 3% allowed, so that only Vt swaps tell the
# databases apart
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and not inst.getMaster().isFiller()]
candidates = [inst for inst in cells
              if inst.getMaster().getName().endswith("_R") and not inst.getMaster().isSequential()
              and db.findMaster(inst.getMaster().getName()[:-2] + "_SL") is not None]
wanted = len(cells) * 4 // 100 + 1
if len(candidates) < wanted:
    sys.exit(f"eco_vt_flood: only {len(candidates)} RVT cells have an SLVT twin, {wanted} needed")
step = len(candidates) // wanted
for inst in candidates[::step][:wanted]:
    inst.swapMaster(db.findMaster(inst.getMaster().getName()[:-2] + "_SL"))
print(f"eco_vt_flood: {wanted} of {len(cells)} cells swapped from RVT to SLVT")

odb.write_db(db, sys.argv[2])
