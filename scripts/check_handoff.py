"""Hand-off views of one revision, each present, not empty and of its kind:
python3 scripts/check_handoff.py REVISION_DIR --levels LEVEL... --clk-period PS --aclk-period PS --shift-period PS"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "shift")
GDS_HEADER = bytes.fromhex("00060002")
GDS_STRUCTURE = bytes.fromhex("0606")
GDS_END = bytes.fromhex("000404")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read(path):
    """The file's bytes, or the reason it has none."""
    if not path.is_file():
        return None, f"{path} is missing"
    data = path.read_bytes()
    if not data:
        return None, f"{path} is empty"
    return data, ""


def check_gds(level, data):
    # ENDLIB is 00 04 04 00, and only zeros may follow it
    whole = data.startswith(GDS_HEADER) and data.rstrip(b"\0").endswith(GDS_END)
    named = GDS_STRUCTURE + level.encode() in data
    if not whole:
        return False, "not a whole GDSII stream"
    return named, f"a GDSII stream with a structure {level}" if named else f"no structure {level}"


def check_lef(level, data):
    text = data.decode(errors="replace")
    ok = re.search(rf"^MACRO {level}$", text, re.M) and re.search(rf"^END {level}$", text, re.M)
    pins = len(re.findall(r"^\s+PIN ", text, re.M))
    return bool(ok) and pins > 0, f"macro {level} with {pins} pins" if ok else f"no macro {level}"


def check_liberty(level, data, corner):
    text = data.decode(errors="replace")
    library = re.search(r"^library \((\S+)\)", text, re.M)
    cell = re.search(rf'^\s+cell \("?{level}"?\)', text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not (library and cell and voltage and temperature):
        return False, f"no library, cell {level} or nominal conditions"
    conditions = (float(voltage.group(1)), float(temperature.group(1)))
    ok = conditions == CORNERS[corner]
    return ok, (f"library {library.group(1)}, cell {level}, {conditions[0]} V and {conditions[1]} C"
                + ("" if ok else f", where the {corner} corner is {CORNERS[corner][0]} V and {CORNERS[corner][1]} C"))


def check_netlist(level, data):
    text = data.decode(errors="replace")
    ok = re.search(rf"^module {level}\b", text, re.M) and text.rstrip().endswith("endmodule")
    return bool(ok), f"module {level}" if ok else f"no whole module {level}"


def check_spef(level, data):
    text = data.decode(errors="replace")
    ok = f'*DESIGN "{level}"' in text[:4096]
    nets = text.count("\n*D_NET ")
    return ok and nets > 0, f"design {level}, {nets} nets" if ok else f"no design {level}"


def check_sdc(level, data, periods):
    text = data.decode(errors="replace")
    found = {name: float(period) for name, period in
             re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    wrong = [f"{name} {found.get(name, 'missing')} against {period:.10g} ps" for name, period in periods.items()
             if name not in found or abs(found[name] - period) > 0.001]
    if wrong:
        return False, "clock " + ", ".join(wrong)
    return True, ", ".join(f"{name} at {period:.10g} ps" for name, period in found.items())


def check_level(report, folder, level, periods):
    views = [(f"{level}.gds", "gds", check_gds, ()),
             (f"{level}.lef", "lef", check_lef, ()),
             (f"{level}.v", "netlist", check_netlist, ())]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", f"liberty_{corner}", check_liberty, (corner,)))
        views.append((f"{level}_{corner}.spef", f"spef_{corner}", check_spef, ()))
    for mode in MODES:
        views.append((f"{level}_{mode}.sdc", f"sdc_{mode}", check_sdc, (periods[mode],)))

    for file_name, item, check, extra in views:
        data, reason = read(folder / file_name)
        if data is None:
            report.item(f"{level}/{item}", False, reason)
            continue
        ok, detail = check(level, data, *extra)
        report.item(f"{level}/{item}", ok, f"{len(data):,} bytes, {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_dir", type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--clk-period", type=float, required=True)
    parser.add_argument("--aclk-period", type=float, required=True)
    parser.add_argument("--shift-period", type=float, required=True)
    args = parser.parse_args()

    report = Report()
    for level in args.levels:
        # Only the top has the register clock
        func = {"clk": args.clk_period}
        shift = {"clk": args.shift_period}
        if level == "rov_top":
            func["aclk"] = args.aclk_period
            shift["aclk"] = args.shift_period
        check_level(report, args.revision_dir / level, level, {"func": func, "shift": shift})

    print(f"hand-off {args.revision_dir}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
