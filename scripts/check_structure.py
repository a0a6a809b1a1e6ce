"""SLVT share, gated flops, utilization and outline of a level: openroad -python -exit scripts/check_structure.py LEVEL"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, check_top_outline, check_utilization, is_repeater
from scan_shift import read_block

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rov_slice", "rov_ticket", "rov_top")
PARTITIONS = {"rov_slice": 4, "rov_ticket": 1}
SLVT_LIMIT = 35.0
GATED_LIMIT = 90.0


def is_logic_cell(master):
    return not master.isBlock() and not master.isFiller() and master.getType() != "CORE_WELLTAP"


def is_flop(master):
    """Edge-triggered flops; clock gates, latches and macros are not counted."""
    name = master.getName()
    return master.isSequential() and not master.isBlock() and not name.startswith(("ICG", "DLL", "DHL"))


def clock_source(net, depth=0):
    """What a clock net comes from, back through the tree's buffers and inverters: a gate or a port."""
    if net is None or depth > 64:
        return ("none", "")
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return ("gate", inst.getName())
        if is_repeater(inst):
            return clock_source(next(t for t in inst.getITerms() if t.isInputSignal()).getNet(), depth + 1)
        return ("other", f"{inst.getName()} ({inst.getMaster().getName()})")
    return ("none", "")


def count_level(block):
    """Cells, SLVT cells, flops and gated flops of a level's own logic, and its partitions' clocks."""
    figures = {"cells": 0, "slvt": 0, "flops": 0, "gated": 0, "synchronizers": 0, "ungated": [], "partitions": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in PARTITIONS:
            figures["partitions"][inst.getName()] = (master.getName(), clock_source(inst.findITerm("clk").getNet()))
            continue
        if not is_logic_cell(master):
            continue
        figures["cells"] += 1
        figures["slvt"] += master.getName().endswith("_SL")
        if not is_flop(master):
            continue
        figures["flops"] += 1
        figures["synchronizers"] += master.getName().startswith("DFFASRHQN")
        kind, name = clock_source(inst.findITerm("CLK").getNet())
        if kind == "gate":
            figures["gated"] += 1
        else:
            figures["ungated"].append(f"{inst.getName()} from {name or kind}")
    return figures


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--odb", type=Path, help="database (default build/LEVEL/final.odb)")
    for level in LEVELS:
        parser.add_argument(f"--{level.split('_')[1]}-odb", type=Path,
                            help=f"{level}'s database, where another level needs it (default beside --odb)")
    args = parser.parse_args()
    odb_path = (args.odb or ROOT / "build" / args.level / "final.odb").resolve()
    paths = {level: (getattr(args, f"{level.split('_')[1]}_odb") or
                     odb_path.parent.parent / level / odb_path.name).resolve() for level in LEVELS}
    paths[args.level] = odb_path

    # The top needs the partitions for the design's figures, a partition needs the top for its root gate
    needed = list(LEVELS) if args.level == "rov_top" else [args.level, "rov_top"]
    report = Report(args.level)
    print(f"check_structure {args.level}: " + ", ".join(str(paths[level]) for level in needed))
    blocks = {}
    databases = []
    try:
        for level in needed:
            db, blocks[level] = read_block(paths[level], level)
            databases.append(db)
    except RuntimeError as error:
        report.item("read", False, str(error))
        return report.close()
    block = blocks[args.level]
    counts = {level: count_level(blocks[level]) for level in needed}

    # Floorplan figures on this database
    try:
        if args.level == "rov_top":
            aspect, channel = check_top_outline(report, block)
            print(f"FIGURE top_aspect_ratio {aspect:.2f}")
            if channel is not None:
                print(f"FIGURE top_widest_channel_um {channel:.2f}")
        else:
            print(f"FIGURE utilization_{args.level} {check_utilization(report, block, args.level):.1f}")
    except Exception as error:  # a check that cannot read what it needs fails
        report.item("floorplan", False, f"could not run: {error!r}")

    # SLVT share of the level's own cells
    own = counts[args.level]
    slvt = share(own["slvt"], own["cells"])
    report.item("slvt_share", own["cells"] > 0 and slvt <= SLVT_LIMIT,
                f"{own['slvt']} of {own['cells']} cells ({slvt:.1f}%), against at most {SLVT_LIMIT:.0f}%")
    print(f"FIGURE slvt_share_{args.level} {slvt:.1f}")

    # Gated flops: the level's own gates, then with the root gates at the top
    top = counts["rov_top"]
    own_share = share(own["gated"], own["flops"])
    print(f"FIGURE gated_flops_own_{args.level} {own_share:.1f}")
    if args.level == "rov_top":
        gated, flops = own["gated"], own["flops"]
        detail = f"{gated} of {flops} flops of the top's own logic behind a clock gate"
    else:
        instances = {name: source for name, (master, source) in top["partitions"].items() if master == args.level}
        free = [f"{name} from {source[1] or source[0]}" for name, source in instances.items() if source[0] != "gate"]
        gated = sum(own["flops"] if source[0] == "gate" else own["gated"] for source in instances.values())
        flops = own["flops"] * len(instances)
        detail = (f"{own['gated']} of {own['flops']} flops behind the level's own gates ({own_share:.1f}%); "
                  f"{len(instances) - len(free)} of {len(instances)} instances at the top behind a root gate"
                  + (f", not: {', '.join(free)}" if free else ""))
    gated_share = share(gated, flops)
    report.item("gated_flops", flops > 0 and gated_share >= GATED_LIMIT,
                f"{gated_share:.1f}%, against at least {GATED_LIMIT:.0f}%; {detail}")
    print(f"FIGURE gated_flops_{args.level} {gated_share:.1f}")
    print(f"note: {own['synchronizers']} reset synchronizer flops are counted and are not gated; "
          f"ungated flops at this level: {', '.join(own['ungated'][:3]) or 'none'}"
          + (f" and {len(own['ungated']) - 3} more" if len(own["ungated"]) > 3 else ""))

    # The whole design: the top's own logic and every partition instance
    if args.level == "rov_top":
        cells, slvt_cells, flops, gated = top["cells"], top["slvt"], top["flops"], top["gated"]
        missing = [level for level in PARTITIONS
                   if sum(m == level for m, _ in top["partitions"].values()) != PARTITIONS[level]]
        for master, source in top["partitions"].values():
            inner = counts[master]
            cells += inner["cells"]
            slvt_cells += inner["slvt"]
            flops += inner["flops"]
            gated += inner["flops"] if source[0] == "gate" else inner["gated"]
        report.item("partition_instances", not missing,
                    f"{len(top['partitions'])} partition instances" + (f"; wrong count of {', '.join(missing)}"
                                                                      if missing else ""))
        design_slvt = share(slvt_cells, cells)
        design_gated = share(gated, flops)
        report.item("slvt_share_design", design_slvt <= SLVT_LIMIT,
                    f"{slvt_cells} of {cells} cells ({design_slvt:.1f}%), against at most {SLVT_LIMIT:.0f}%")
        report.item("gated_flops_design", design_gated >= GATED_LIMIT,
                    f"{gated} of {flops} flops ({design_gated:.1f}%), against at least {GATED_LIMIT:.0f}%")
        print(f"FIGURE cells_design {cells}")
        print(f"FIGURE slvt_share_design {design_slvt:.1f}")
        print(f"FIGURE gated_flops_design {design_gated:.1f}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
