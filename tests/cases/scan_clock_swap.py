"""Mixed-clock chains for scripts/scan_shift.py: openroad -python -exit THIS GOOD_TOP.odb BAD_TOP.odb"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import trace_chain

# The middle flops of chain 2 (clk) and chain 3 (aclk) trade places
CLK_CHAIN = 2
ACLK_CHAIN = 3

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

picked = []
for index in (CLK_CHAIN, ACLK_CHAIN):
    flops, error = trace_chain(block, index)
    if error:
        sys.exit(f"chain {index} of the good database does not trace: {error}")
    middle = len(flops) // 2
    picked.append((flops[middle], flops[middle + 1]))

(clk_flop, clk_next), (aclk_flop, aclk_next) = picked
nets = [pin.getNet() for pin in (clk_flop.findITerm("SI"), aclk_flop.findITerm("SI"),
                                 clk_next.findITerm("SI"), aclk_next.findITerm("SI"))]
for flop, net in ((clk_flop, nets[1]), (aclk_flop, nets[0]), (clk_next, nets[3]), (aclk_next, nets[2])):
    flop.findITerm("SI").disconnect()
    flop.findITerm("SI").connect(net)
print(f"scan_clock_swap: {clk_flop.getName()} (chain {CLK_CHAIN}) and {aclk_flop.getName()} "
      f"(chain {ACLK_CHAIN}) swapped")

odb.write_db(db, sys.argv[2])
