"""Bad slice floorplan for scripts/check_floorplan.py: openroad -python -exit THIS GOOD.odb BAD.odb"""

import sys

import odb

# Items that the check must fail on the copy, among others that follow from them
EXPECTED_FAILURES = ["sram_orientation", "sram_column", "keepouts", "pin_sides", "chain2", "stitched"]

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Last SRAM mirrored and moved 4 um west, out of the column
srams = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"),
               key=lambda i: i.getName())
sram = srams[-1]
x, y = sram.getLocation()
sram.setPlacementStatus("PLACED")
sram.setOrient("MY")
sram.setLocation(x - 4 * units, y)
sram.setPlacementStatus("LOCKED")

# l2_valid gets a second pin on the north edge
bterm = block.findBTerm("l2_valid")
box = bterm.getBPins()[0].getBoxes()[0]
layer = box.getTechLayer()
die = block.getDieArea()
pin = odb.dbBPin.create(bterm)
width = box.xMax() - box.xMin()
odb.dbBox.create(pin, layer, box.xMin(), die.yMax() - width, box.xMax(), die.yMax())
pin.setPlacementStatus("PLACED")

# One flop of chain 2 takes its scan input from its own D again
net = block.findBTerm("scan_in[2]").getNet()
port_buffer = next((t.getInst() for t in net.getITerms() if t.getInst().getMaster().getName().startswith("BUF")), None) if net else None
if port_buffer is not None:
    net = port_buffer.findITerm("Y").getNet()
flop = next((t.getInst() for t in net.getITerms() if t.getMTerm().getName() == "SI"), None) if net else None
if flop is None:
    sys.exit("scan_in[2] reaches no scan input: start from a database with stitched chains")
scan_input = flop.findITerm("SI")
scan_input.disconnect()
scan_input.connect(flop.findITerm("D").getNet())

odb.write_db(db, sys.argv[2])
