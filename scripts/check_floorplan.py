"""Floorplan and scan targets of a placed level, run as: openroad -python -exit scripts/check_floorplan.py LEVEL"""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Targets
UTILIZATION = {"rov_slice": 52.0, "rov_ticket": 58.0}
UTILIZATION_TOLERANCE = 4.0
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.15
CHANNEL_LIMIT = 12.0
CHAIN_FLOPS = 1250
CHAIN_TOLERANCE = 0.02
MAX_ROUTING_LAYER = {"rov_slice": "M6", "rov_ticket": "M6", "rov_top": "M7"}
TOP_POWER_LAYERS = ("M8", "M9")
PARTITION_POWER_PIN_LAYER = "M6"
SRAM_MASTER = "fakeregfile_64x64"
SRAMS_PER_SLICE = 3
SRAM_EDGE_TOLERANCE = 1.0
CENTRE_TOLERANCE = 0.1

# Own chains of each level and the clock of each; the top's chains 4 to 27 pass to the partitions
CHAIN_CLOCKS = {
    "rov_slice": ["clk"] * 4,
    "rov_ticket": ["clk"] * 8,
    "rov_top": ["clk", "clk", "clk", "aclk"],
}
TOP_PARTITION_CHAINS = [(f"u_slice{j}", 4 + 4 * j, 4) for j in range(4)] + [("u_ticket", 20, 8)]

# Pin sides by prefix, first match. Every slice pin but the L2 ones faces the crossbar band to
# the north, and the ticket unit's inner pins face the band and the slices to the east.
PIN_SIDES = {
    "rov_slice": [
        ("l2_*", "south"),
        ("xw_*", "north"), ("rt_*", "north"), ("cf_*", "north"), ("st_*", "north"),
        ("idle", "north"), ("clk", "north"), ("rst_n", "north"),
        ("scan_*", "north"), ("test_mode", "north"),
    ],
    "rov_ticket": [
        ("rs_*", "west"), ("td_*", "west"),
        ("rt?_*", "east"), ("st_*", "east"), ("idle", "east"), ("clk", "east"), ("rst_n", "east"),
        ("scan_*", "east"), ("test_mode", "east"),
    ],
    "rov_top": [
        ("sw*", "north"), ("clk", "north"), ("rst_n", "north"),
        ("rs_*", "west"), ("td_*", "west"),
        ("l2b*", "south"),
        ("axi_*", "east"), ("aclk", "east"), ("aresetn", "east"),
        ("scan_*", "east"), ("test_mode", "east"),
    ],
}
TOP_CENTRE_PINS = ("clk", "rst_n")

SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_CHAINS"]


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.level}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def read_settings(config):
    """The flow's settings as make sees them after reading config.mk."""
    helper = "$(foreach name,$(SETTINGS),$(info $(name)=$($(name))))\nprint-settings: ; @:\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk") as handle:
        handle.write(helper)
        handle.flush()
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", str(config), "-f", handle.name,
             "print-settings", f"SETTINGS={' '.join(SETTINGS)}"],
            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


# Geometry
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(block, box)
            if math.isclose(y1, die[3], abs_tol=0.01):
                sides.add("north")
            elif math.isclose(y0, die[1], abs_tol=0.01):
                sides.add("south")
            elif math.isclose(x0, die[0], abs_tol=0.01):
                sides.add("west")
            elif math.isclose(x1, die[2], abs_tol=0.01):
                sides.add("east")
            else:
                sides.add("inside")
    return sides


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


# Netlist tracing
def is_scan_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("SE") is not None


def is_repeater(inst):
    """A buffer, inverter or delay cell: one signal input, one output, no state."""
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    inputs = [t for t in master.getMTerms() if t.getSigType() == "SIGNAL" and t.getIoType() == "INPUT"]
    outputs = [t for t in master.getMTerms() if t.getSigType() == "SIGNAL" and t.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def is_latch(inst):
    name = inst.getMaster().getName()
    return name.startswith(("DLL", "DHL"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def clock_root(net, depth=0):
    """The port that a register's clock net comes from, through gates and repeaters."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else None
        if source is None and is_repeater(inst):
            source = next(t for t in inst.getITerms() if t.isInputSignal())
        if source is None:
            return None
        return clock_root(source.getNet(), depth + 1)
    return None


def signal_source(net, depth=0):
    """The pin or port that drives a net, back through repeaters that placement may have added."""
    if net is None or depth > 16:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_repeater(inst) and not inst.getMaster().getName().startswith("INV"):
                return signal_source(next(t for t in inst.getITerms() if t.isInputSignal()).getNet(), depth + 1)
            return (inst.getName(), iterm.getMTerm().getName())
    return ("net", net.getName())


def ports_reached(net, depth=0):
    """Output ports that a net drives, through port buffers."""
    if net is None or depth > 4:
        return []
    found = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_repeater(iterm.getInst()):
            found += ports_reached(output_net(iterm.getInst()), depth + 1)
    return found


def scan_steps(net, depth=0):
    """Where a scan path goes from a net: SI pins, partition scan inputs and output ports."""
    found = []
    if net is None or depth > 8:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getMaster().isBlock():
            if pin.startswith("scan_in"):
                found.append(("partition", f"{inst.getName()}/{pin}"))
        elif is_scan_flop(inst):
            if pin == "SI":
                found.append(("flop", inst))
        elif is_latch(inst) and pin == "D":
            found += scan_steps(output_net(inst), depth + 1)
        elif is_repeater(inst):
            found += scan_steps(output_net(inst), depth + 1)
    return found


def scan_source(net, depth=0):
    """What drives a scan output port, through repeaters: a flop or a partition's scan output."""
    if net is None or depth > 8:
        return None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if is_repeater(inst):
            return scan_source(next(t for t in inst.getITerms() if t.isInputSignal()).getNet(), depth + 1)
        return inst.getName()
    return None


def trace_chain(block, index):
    """The flops of own chain INDEX in order, or an error."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        return None, f"no port scan_in[{index}]"
    flops = []
    seen = set()
    net = bterm.getNet()
    while True:
        steps = scan_steps(net)
        if len(steps) != 1:
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            if not steps:
                return None, f"the scan path ends after {where} ({len(flops)} flops)"
            return None, f"the scan path forks after {where}: {', '.join(describe(s) for s in steps[:4])}"
        kind, target = steps[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                return None, f"the chain from scan_in[{index}] ends at {target}"
            return flops, None
        if kind == "partition":
            return None, f"scan_in[{index}] leads to {target}, not to a flop of this level"
        if target.getName() in seen:
            return None, f"the scan path loops at {target.getName()}"
        seen.add(target.getName())
        flops.append(target)
        net = target.findITerm("QN").getNet() if target.findITerm("QN") else target.findITerm("Q").getNet()


def describe(step):
    kind, target = step
    return target.getName() if kind == "flop" else target


# Checks
def check_utilization(report, block, level):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        # Fillers and decaps of the routed database are not counted
        if master.isFiller():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    target = UTILIZATION[level]
    report.item("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1f}% of the core, cells and macros, against {target:.0f}% "
                f"within {UTILIZATION_TOLERANCE:.0f} points")
    return utilization


def partitions_by_slice(block):
    """Partition instances of the top, the slices keyed by the L2 port that each drives."""
    slices = {}
    tickets = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == "rov_ticket":
            tickets.append(inst)
        elif name == "rov_slice":
            # l2_valid is gated by the reset at the top, so the bank is read from the other L2 outputs
            ports = []
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName().startswith("l2_") and iterm.isOutputSignal():
                    ports += ports_reached(iterm.getNet())
            match = [re.match(r"l2b(\d+)_", p) for p in ports]
            index = next((int(m.group(1)) for m in match if m), None)
            slices[index if index is not None else inst.getName()] = inst
    return slices, tickets


def check_top_outline(report, block):
    die = box_um(block, block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    low, high = TOP_ASPECT * (1 - TOP_ASPECT_TOLERANCE), TOP_ASPECT * (1 + TOP_ASPECT_TOLERANCE)
    report.item("outline", low <= aspect <= high,
                f"{die[2] - die[0]:.1f} by {die[3] - die[1]:.1f} um, {aspect:.2f} to 1, "
                f"against {low:.2f} to {high:.2f}")

    slices, tickets = partitions_by_slice(block)
    order_ok = sorted(k for k in slices if isinstance(k, int)) == [0, 1, 2, 3] and len(tickets) == 1
    report.item("partitions", order_ok,
                f"slices driving l2b{sorted(k for k in slices if isinstance(k, int))}, "
                f"{len(tickets)} ticket unit(s), against slices 0 to 3 and one ticket unit")
    if not order_ok:
        return aspect, None
    boxes = {f"u_slice{j}": box_um(block, slices[j].getBBox()) for j in range(4)}
    boxes["u_ticket"] = box_um(block, tickets[0].getBBox())
    core = box_um(block, block.getCoreArea())

    row = [boxes[f"u_slice{j}"] for j in range(4)]
    in_row = all(math.isclose(b[1], row[0][1], abs_tol=0.01) for b in row)
    west_to_east = all(row[j][2] <= row[j + 1][0] for j in range(3))
    south = row[0][1] - core[1] <= CHANNEL_LIMIT
    ticket = boxes["u_ticket"]
    west_end = ticket[2] <= row[0][0] and ticket[0] - core[0] <= CHANNEL_LIMIT
    full_height = (ticket[1] - core[1]) <= CHANNEL_LIMIT and (core[3] - ticket[3]) <= CHANNEL_LIMIT
    report.item("arrangement", in_row and west_to_east and south and west_end and full_height,
                f"slices in a row {'yes' if in_row else 'no'}, west to east by index "
                f"{'yes' if west_to_east else 'no'}, on the south edge {'yes' if south else 'no'}; "
                f"ticket unit at the west end {'yes' if west_end else 'no'}, "
                f"full height {'yes' if full_height else 'no'}")

    gaps = []
    problems = []
    names = sorted(boxes)
    for a in names:
        for b in names:
            if a >= b:
                continue
            if overlaps(boxes[a], boxes[b]):
                problems.append(f"{a} overlaps {b}")
    for a in names:
        east = [(boxes[b][0] - boxes[a][2], b) for b in names
                if b != a and boxes[b][0] >= boxes[a][2] and boxes[b][1] < boxes[a][3] and boxes[a][1] < boxes[b][3]]
        north = [(boxes[b][1] - boxes[a][3], b) for b in names
                 if b != a and boxes[b][1] >= boxes[a][3] and boxes[b][0] < boxes[a][2] and boxes[a][0] < boxes[b][2]]
        for found in (east, north):
            if found:
                gap, b = min(found)
                gaps.append((gap, a, b))
    widest = max(gaps) if gaps else None
    too_wide = [f"{a}-{b} {gap:.2f} um" for gap, a, b in gaps if gap > CHANNEL_LIMIT]
    report.item("channels", not problems and not too_wide and widest is not None,
                "; ".join(problems + too_wide) if problems or too_wide else
                f"{len(gaps)} channels, widest {widest[0]:.2f} um ({widest[1]}-{widest[2]}), "
                f"against {CHANNEL_LIMIT:.0f} um")
    return aspect, widest[0] if widest and not problems else None


def check_keepouts(report, block, settings):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if not macros:
        return
    try:
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    except (KeyError, ValueError):
        report.item("keepout_setting", False, "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y must both be set")
        return
    report.item("keepout_setting", halo[0] > 0 and halo[1] > 0,
                f"MACRO_ROWS_HALO_X {halo[0]} um, MACRO_ROWS_HALO_Y {halo[1]} um")
    # In database units, so that a cell that only touches a keep-out's edge is not counted
    units = block.getDbUnitsPerMicron()
    grow = (round(halo[0] * units), round(halo[1] * units))
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), (box.xMin() - grow[0], box.yMin() - grow[1],
                                       box.xMax() + grow[0], box.yMax() + grow[1])))
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, zone in zones:
            if overlaps(box, zone):
                inside.append(f"{inst.getName()} by {name}")
                break
    report.item("keepouts", not inside,
                f"{len(inside)} cells inside a macro's keep-out"
                + (f": {', '.join(inside[:5])}" if inside else f" around {len(macros)} macros"))


def check_srams(report, block):
    core = box_um(block, block.getCoreArea())
    srams = [i for i in block.getInsts() if i.getMaster().getName() == SRAM_MASTER]
    orients = sorted({str(i.getOrient()) for i in srams})
    report.item("sram_orientation", len(srams) == SRAMS_PER_SLICE and orients == ["R0"],
                f"{len(srams)} {SRAM_MASTER} in {', '.join(orients) or 'none'}, against "
                f"{SRAMS_PER_SLICE} in R0 (N)")
    if not srams:
        return
    boxes = [box_um(block, i.getBBox()) for i in srams]
    column = all(math.isclose(b[0], boxes[0][0], abs_tol=0.001) for b in boxes)
    east_gap = max(core[2] - b[2] for b in boxes)
    report.item("sram_column", column and 0 <= east_gap <= SRAM_EDGE_TOLERANCE,
                f"{'one column' if column else 'not one column'}, east edges up to {east_gap:.2f} um "
                f"from the core's east edge, against {SRAM_EDGE_TOLERANCE} um")


def check_partition_orientation(report, block):
    partitions = [i for i in block.getInsts() if i.getMaster().isBlock()]
    orients = sorted({str(i.getOrient()) for i in partitions})
    report.item("partition_orientation", bool(partitions) and orients == ["R0"],
                f"{len(partitions)} partitions in {', '.join(orients) or 'none'}, against R0 (N) for all, "
                "so that the top sees one pin order")


def check_pins(report, block, level):
    wrong = []
    unknown = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = next((s for pattern, s in PIN_SIDES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            unknown.append(name)
            continue
        found = pin_side(block, bterm)
        if found != {side}:
            wrong.append(f"{name} on {'/'.join(sorted(found)) or 'no pin'}, not {side}")
    report.item("pin_sides", not wrong and not unknown,
                (f"{len(wrong)} pins on the wrong side: {', '.join(wrong[:6])}" if wrong else "")
                + ("; " if wrong and unknown else "")
                + (f"no side stated for {', '.join(unknown[:6])}" if unknown else "")
                or f"{len(signal_bterms(block))} pins on their sides")

    if level != "rov_top":
        return
    die = box_um(block, block.getDieArea())
    centre = (die[0] + die[2]) / 2
    off = []
    for name in TOP_CENTRE_PINS:
        bterm = block.findBTerm(name)
        boxes = [box_um(block, b) for p in bterm.getBPins() for b in p.getBoxes()] if bterm else []
        if not boxes or abs((boxes[0][0] + boxes[0][2]) / 2 - centre) > CENTRE_TOLERANCE * (die[2] - die[0]):
            off.append(name)
    report.item("pin_centre", not off,
                f"{', '.join(off)} away from the middle of the north edge" if off else
                f"{', '.join(TOP_CENTRE_PINS)} within {CENTRE_TOLERANCE:.0%} of the width from the middle")

    slices, _ = partitions_by_slice(block)
    stray = []
    for j in range(4):
        if j not in slices:
            stray.append(f"no slice drives the l2b{j}_ ports")
            continue
        x0, _, x1, _ = box_um(block, slices[j].getBBox())
        for bterm in signal_bterms(block):
            if not bterm.getName().startswith(f"l2b{j}_"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    bx0, _, bx1, _ = box_um(block, box)
                    if bx0 < x0 or bx1 > x1:
                        stray.append(bterm.getName())
    report.item("l2_pins", not stray,
                f"{len(stray)} pins outside their slice's span: {', '.join(stray[:6])}" if stray else
                "every l2b<j>_ pin lies under slice j")


def check_scan(report, block, level, settings):
    expected = CHAIN_CLOCKS[level]
    configured = settings.get("SCAN_CHAINS", "")
    report.item("scan_setting", configured == str(len(expected)),
                f"SCAN_CHAINS is '{configured}', against {len(expected)}")

    limit = int(CHAIN_FLOPS * (1 + CHAIN_TOLERANCE))
    on_chain = set()
    for index, clock in enumerate(expected):
        flops, error = trace_chain(block, index)
        if error:
            report.item(f"chain{index}", False, error)
            continue
        roots = sorted({clock_root(f.findITerm("CLK").getNet()) or "unknown" for f in flops})
        on_chain.update(f.getName() for f in flops)
        ok = 0 < len(flops) <= limit and roots == [clock]
        report.item(f"chain{index}", ok,
                    f"{len(flops)} flops on {', '.join(roots) or 'no clock'}, against at most {limit} on {clock}")

    unstitched = []
    off_chain = []
    not_scan = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock():
            continue
        if is_scan_flop(inst):
            data = signal_source(inst.findITerm("D").getNet())
            if data is not None and signal_source(inst.findITerm("SI").getNet()) == data:
                unstitched.append(inst.getName())
            elif inst.getName() not in on_chain:
                off_chain.append(inst.getName())
        elif not (master.getName().startswith(("ICG", "DFFASRHQN")) or is_latch(inst)):
            not_scan.append(f"{inst.getName()} ({master.getName()})")
    report.item("stitched", not unstitched and not off_chain,
                (f"{len(unstitched)} scan flops still take SI from their own D: {', '.join(unstitched[:4])}"
                 if unstitched else "")
                + ("; " if unstitched and off_chain else "")
                + (f"{len(off_chain)} stitched scan flops on none of the chains: {', '.join(off_chain[:4])}"
                   if off_chain else "")
                or "every scan flop is on a chain")
    report.item("full_scan", not not_scan,
                f"{len(not_scan)} flops without scan: {', '.join(not_scan[:4])}" if not_scan else
                "every flop but the reset synchronizers is a scan flop")

    if level != "rov_top":
        return
    wrong = []
    slices, tickets = partitions_by_slice(block)
    names = {("u_slice%d" % j): slices[j].getName() for j in range(4) if j in slices}
    if tickets:
        names["u_ticket"] = tickets[0].getName()
    for role, first, count in TOP_PARTITION_CHAINS:
        inst = names.get(role)
        for k in range(count):
            port = first + k
            bterm_in = block.findBTerm(f"scan_in[{port}]")
            bterm_out = block.findBTerm(f"scan_out[{port}]")
            steps = scan_steps(bterm_in.getNet()) if bterm_in else []
            source = scan_source(bterm_out.getNet()) if bterm_out else None
            if steps != [("partition", f"{inst}/scan_in[{k}]")] or source != f"{inst}/scan_out[{k}]":
                wrong.append(f"chain {port}")
    report.item("partition_chains", not wrong,
                f"{len(wrong)} chains do not pass to their partition: {', '.join(wrong[:6])}" if wrong else
                f"chains 4 to {3 + sum(c for _, _, c in TOP_PARTITION_CHAINS)} pass to the partitions "
                "in the interface's order")


def check_layers(report, block, level, settings):
    expected = MAX_ROUTING_LAYER[level]
    configured = settings.get("MAX_ROUTING_LAYER", "")
    low = layer_index(settings.get("MIN_ROUTING_LAYER"))
    report.item("routing_setting", configured == expected and low is not None and low <= layer_index(expected),
                f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER') or 'unset'}, "
                f"MAX_ROUTING_LAYER {configured or 'unset'}, against {expected} at most")

    top_layer = layer_index(expected)
    high_pins = []
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                index = layer_index(box.getTechLayer().getName())
                if index is None or index > top_layer:
                    high_pins.append(bterm.getName())
    report.item("pin_layers", not high_pins,
                f"pins above {expected}: {', '.join(high_pins[:6])}" if high_pins else f"every pin on {expected} or below")

    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
    ordered = sorted(supply_layers, key=lambda n: layer_index(n) or 99)
    if level == "rov_top":
        missing = [name for name in TOP_POWER_LAYERS if name not in supply_layers]
        report.item("power_layers", not missing,
                    f"grid on {', '.join(ordered) or 'no layer'}"
                    + (f"; no supply straps on {', '.join(missing)}" if missing else ""))
    else:
        high = [n for n in ordered if (layer_index(n) or 99) > top_layer]
        pin_layers = sorted({box.getTechLayer().getName()
                             for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                             for bpin in bterm.getBPins() for box in bpin.getBoxes()})
        report.item("power_layers", not high and pin_layers == [PARTITION_POWER_PIN_LAYER],
                    f"grid on {', '.join(ordered) or 'no layer'}, supply pins on {', '.join(pin_layers) or 'no layer'}, "
                    f"against {expected} at most and pins on {PARTITION_POWER_PIN_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(MAX_ROUTING_LAYER))
    parser.add_argument("--odb", type=Path, help="placed database (default build/LEVEL/placed.odb)")
    parser.add_argument("--config", type=Path, help="flow settings (default flow/LEVEL/config.mk)")
    args = parser.parse_args()
    odb_path = args.odb or ROOT / "build" / args.level / "placed.odb"
    config = args.config or ROOT / "flow" / args.level / "config.mk"

    report = Report(args.level)
    print(f"check_floorplan {args.level}: {odb_path}, {config}")
    try:
        settings = read_settings(config)
        if not odb_path.is_file():
            raise RuntimeError(f"no database at {odb_path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(odb_path))
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or block.getName() != args.level:
            raise RuntimeError(f"{odb_path} holds no block named {args.level}")
    except (RuntimeError, OSError) as error:
        report.item("read", False, str(error))
        return report.close()

    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    report.item("placed", not unplaced,
                f"{len(unplaced)} instances unplaced: {', '.join(unplaced[:4])}" if unplaced else
                f"{len(block.getInsts())} instances placed")

    checks = []
    if args.level in UTILIZATION:
        checks.append(("utilization", check_utilization, (block, args.level)))
    if args.level == "rov_top":
        checks.append(("outline", check_top_outline, (block,)))
        checks.append(("partition_orientation", check_partition_orientation, (block,)))
    if args.level == "rov_slice":
        checks.append(("srams", check_srams, (block,)))
    checks += [
        ("keepouts", check_keepouts, (block, settings)),
        ("pins", check_pins, (block, args.level)),
        ("scan", check_scan, (block, args.level, settings)),
        ("layers", check_layers, (block, args.level, settings)),
    ]
    for name, check, check_args in checks:
        try:
            check(report, *check_args)
        except Exception as error:  # a check that cannot read what it needs fails
            report.item(name, False, f"could not run: {error!r}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
