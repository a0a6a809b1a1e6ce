"""Cells that a timing ECO changed, Vt swaps included, and its SLVT share:
openroad -python -exit eco/eco_changes.py LEVEL --start BASE.odb --odb ECO.odb"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import Report
from check_structure import SLVT_LIMIT, is_logic_cell, share
from scan_shift import read_block

CHANGED_LIMIT = 3.0
VT = re.compile(r"_(R|L|SL)$")


def logic_cells(block):
    """Each standard cell's master, place and orientation by name; fill, taps and macros aside."""
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if is_logic_cell(inst.getMaster())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--start", type=Path, required=True, help="the base revision's final database")
    parser.add_argument("--odb", type=Path, required=True, help="the ECO's final database")
    args = parser.parse_args()

    report = Report(args.level)
    try:
        _, start_block = read_block(args.start.resolve(), args.level)
        _, block = read_block(args.odb.resolve(), args.level)
    except RuntimeError as error:
        report.item("read", False, str(error))
        return report.close()
    start = logic_cells(start_block)
    now = logic_cells(block)

    # Kinds of change; one cell may have several, and counts once among the changed
    kinds = {"added": [], "removed": [], "resized": [], "vt_swapped": [], "moved": []}
    kinds["added"] = sorted(set(now) - set(start))
    kinds["removed"] = sorted(set(start) - set(now))
    for name in sorted(set(start) & set(now)):
        master, place, orient = start[name]
        new_master, new_place, new_orient = now[name]
        if new_master != master:
            same_size = VT.sub("", new_master) == VT.sub("", master)
            kinds["vt_swapped" if same_size else "resized"].append(name)
        if (new_place, new_orient) != (place, orient):
            kinds["moved"].append(name)
    for kind, names in kinds.items():
        print(f"FIGURE eco_{kind}_{args.level} {len(names)}")
        if names:
            print(f"note: {kind}: {', '.join(names[:5])}" + (f" and {len(names) - 5} more" if len(names) > 5 else ""))

    changed = set().union(*kinds.values())
    changed_share = share(len(changed), len(start))
    report.item("changed_cells", changed_share <= CHANGED_LIMIT,
                f"{len(changed)} of the base's {len(start)} cells changed ({changed_share:.2f}%), "
                f"against at most {CHANGED_LIMIT:.0f}%")
    print(f"FIGURE eco_changed_share_{args.level} {changed_share:.2f}")

    slvt = sum(master.endswith("_SL") for master, _, _ in now.values())
    slvt_share = share(slvt, len(now))
    report.item("slvt_share", slvt_share <= SLVT_LIMIT,
                f"{slvt} of {len(now)} cells ({slvt_share:.1f}%), against at most {SLVT_LIMIT:.0f}%")
    print(f"FIGURE slvt_share_{args.level} {slvt_share:.1f}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
