"""Broken chain for scripts/scan_shift.py: openroad -python -exit THIS GOOD.odb BAD.odb"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import trace_chain

# Chain 1 is cut halfway: the middle flop's scan input is left without a net
CHAIN = 1

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

flops, error = trace_chain(block, CHAIN)
if error:
    sys.exit(f"chain {CHAIN} of the good database does not trace: {error}")
flop = flops[len(flops) // 2]
flop.findITerm("SI").disconnect()
print(f"scan_chain_cut: SI of {flop.getName()}, flop {len(flops) // 2} of {len(flops)} on chain {CHAIN}, disconnected")

odb.write_db(db, sys.argv[2])
