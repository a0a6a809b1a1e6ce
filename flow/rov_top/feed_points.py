"""Supply feed points of the top for the drop analysis, as TOML lines for [power].

Run as: openroad -python -exit flow/rov_top/feed_points.py DATABASE

The top is fed from a bump array over its M9 straps. Bumps stand every 43.2 um in
both directions, alternating VDD and VSS along rows and columns. A bump's 16 um pad
lands on every strap of its net that runs under it, so each of those straps gets
four points along the pad.
"""

import sys

import odb

# Bump array of the package. It stays where the first mesh put it, with the first
# column over that mesh's first VDD strap, whatever the strap pitch.
BUMP_PITCH = 43.2
FIRST_COLUMN = 6.864
FIRST_ROW = 17.0
PAD_SIZE = 16.0
PAD_POINTS = (-6.0, -2.0, 2.0, 6.0)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def straps(net_name):
    """Centre lines of the net's M9 straps, west to east, with their y extent."""
    found = []
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != "M9":
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / units, box.yMin() / units, box.yMax() / units))
    return sorted(found)


rails = {net: straps(net) for net in ("VDD", "VSS")}
columns = int((die.xMax() / units - FIRST_COLUMN) // BUMP_PITCH) + 1
rows = int((die.yMax() / units - FIRST_ROW) // BUMP_PITCH) + 1

points = {"VDD": [], "VSS": []}
for row in range(rows):
    y = FIRST_ROW + row * BUMP_PITCH
    for column in range(columns):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x_bump = FIRST_COLUMN + column * BUMP_PITCH
        under = [strap for strap in rails[net] if abs(strap[0] - x_bump) <= PAD_SIZE / 2]
        if not under:
            sys.exit(f"no {net} strap under the bump at ({x_bump:.3f}, {y:.3f})")
        for x, bottom, top in under:
            for offset in PAD_POINTS:
                if bottom <= y + offset <= top:
                    points[net].append((x, y + offset))

print("# Supply feed points: a bump array over the M9 straps, written by")
print(f"# flow/rov_top/feed_points.py ({rows} rows of {columns} bumps, {BUMP_PITCH} um apart)")
print("[power]")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for x, y in points[net]:
        print(f'  ["M9", {x:.3f}, {y:.3f}],')
    print("]")
