"""Signal nets of a routed database whose wire runs more than RATIO times the half-perimeter
of their pins (20 um of it at least), one name a line:
openroad -python -exit flow/top_detours.py DATABASE LIST RATIO"""

import sys

import odb

MIN_SPAN_UM = 20.0


def routed_length(wire):
    """Length of a net's routed segments, vias aside, in database units."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    total = 0
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return total
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]


def main():
    database, listing, ratio = sys.argv[1], sys.argv[2], float(sys.argv[3])
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        sys.exit(f"top_detours: cannot read {database}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    found = []
    worst = 0.0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        box = net.getTermBBox()
        span = (box.dx() + box.dy()) / units
        if span < MIN_SPAN_UM:
            continue
        stretch = routed_length(net.getWire()) / units / span
        worst = max(worst, stretch)
        if stretch > ratio:
            found.append(net.getName())
    with open(listing, "w") as out:
        out.write("".join(name + "\n" for name in found))
    print(f"top_detours: {len(found)} nets routed over {ratio} times their pins' span, "
          f"the worst {worst:.1f} times")


main()
