"""Four-state run of the top RTL from reset in Icarus: python3 scripts/fourstate.py"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAM_MODEL = ROOT / "sim" / "fakeregfile_64x64.v"
TOP = "rov_top"
SRAM = "fakeregfile_64x64"
SRAM_WORDS = 64

# Handshakes and responses are control outputs; the rest is payload
CONTROL_OUTPUT = re.compile(r"(valid|ready|resp)$")
IDLE_HIGH_INPUT = re.compile(r"ready$")

RESET_CYCLES = 16
RUN_CYCLES = 64
TIMEOUT = 600


def top_ports(path):
    """Direction, packed range and name of every port in the top's header."""
    text = path.read_text()
    match = re.search(rf"module\s+{TOP}\b.*?\((.*?)\);", text, re.S)
    if not match:
        raise RuntimeError(f"no module {TOP} in {path}")
    ports = []
    for line in match.group(1).splitlines():
        line = re.sub(r"//.*|/\*.*?\*/", "", line).strip()
        if not line:
            continue
        found = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?", line)
        if not found:
            raise RuntimeError(f"unparsed port line in {path}: {line}")
        ports.append(found.groups())
    return ports


def instances(path, module):
    """Names of MODULE's instances in a file."""
    return re.findall(rf"^\s*{module}\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", path.read_text(), re.M | re.S)


def sram_paths(rtl):
    """Hierarchical paths of the SRAM models below the top: top, slice, wrapper, macro."""
    paths = []
    for partition in instances(rtl / f"{TOP}.sv", "rov_slice"):
        for wrapper in instances(rtl / "rov_slice.sv", "rov_sram_64x64"):
            for macro in instances(rtl / "rov_sram_64x64.sv", SRAM):
                paths.append(f"dut.{partition}.{wrapper}.{macro}")
    return paths


def write_testbench(path, ports, srams):
    inputs = [(rng or "", name) for direction, rng, name in ports if direction == "input"]
    outputs = [(rng or "", name) for direction, rng, name in ports if direction == "output"]
    control = [name for _, name in outputs if CONTROL_OUTPUT.search(name)]
    lines = [
        "`timescale 1ns/1ps",
        "module fourstate_tb;",
        "  import rov_pkg::*;",
        "",
        *[f"  logic {rng + ' ' if rng else ''}{name};" for rng, name in inputs + outputs],
        "  integer cycle;",
        "  logic checking = 1'b0;",
        "",
        f"  {TOP} dut (",
        ",\n".join(f"    .{name}({name})" for _, name in inputs + outputs),
        "  );",
        "",
        "  // Clocks: aclk is clk divided by two, rising with it",
        "  initial begin",
        "    clk = 1'b0;",
        "    aclk = 1'b0;",
        "    forever begin",
        "      #1 clk = 1'b1;",
        "      aclk = !aclk;",
        "      #1 clk = 1'b0;",
        "    end",
        "  end",
        "",
        "  // Idle inputs, readies high, resets asserted",
        "  initial begin",
    ]
    for rng, name in inputs:
        if name in ("clk", "aclk"):
            continue
        value = "'1" if IDLE_HIGH_INPUT.search(name) else "'0"
        lines.append(f"    {name} = {value};")
    lines += ["", "    // SRAM contents and read registers defined"]
    for sram in srams:
        lines += [
            f"    for (int word = 0; word < {SRAM_WORDS}; word++) {sram}.memory[word] = '0;",
            f"    {sram}.rdata_out = '0;",
        ]
    lines += [
        "",
        f"    repeat ({RESET_CYCLES}) @(negedge clk);",
        "    rst_n = 1'b1;",
        "    aresetn = 1'b1;",
        "    checking = 1'b1;",
        f"    for (cycle = 0; cycle < {RUN_CYCLES}; cycle++) @(negedge clk);",
        "    $display(\"END\");",
    ]
    for _, name in outputs:
        lines.append(f"    if ((^{name}) === 1'bx) $display(\"UNKNOWN_AT_END {name}\");")
    lines += [
        "    $finish;",
        "  end",
        "",
        "  // Control outputs, each clock cycle from the release",
        "  always @(negedge clk) begin",
        "    if (checking) begin",
    ]
    for name in control:
        lines.append(f"      if ((^{name}) === 1'bx) $display(\"UNKNOWN %0d {name} %b\", cycle, {name});")
    lines += [
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))
    return control


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "fourstate")
    args = parser.parse_args()
    rtl = args.rtl_dir.resolve()
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    print(f"fourstate {TOP}: {rtl}")

    failed = 0

    def item(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        failed += not ok

    try:
        design = json.loads((ROOT / "design.json").read_text())
        sources = [rtl / Path(f).name if f.startswith("rtl/") else ROOT / f for f in design["files"]]
        missing = [str(s) for s in sources if not s.is_file()]
        if missing:
            raise RuntimeError(f"missing sources: {', '.join(missing)}")
        ports = top_ports(rtl / f"{TOP}.sv")
        srams = sram_paths(rtl)
        if len(srams) != 12:
            raise RuntimeError(f"found {len(srams)} SRAMs below {TOP}, expected 12")
        testbench = work / "fourstate_tb.sv"
        control = write_testbench(testbench, ports, srams)
        # The clock gates' cells come with the kit's other cells
        cells = work / "asap7_cells.v"
        subprocess.run(["python3", str(ROOT / "scripts" / "cell_models.py"), "--platform", str(PLATFORM),
                        "--out", str(cells)], check=True, capture_output=True, timeout=TIMEOUT)

        # Icarus reads the RTL as written, in its SystemVerilog mode
        build = ["iverilog", "-g2012", "-o", "fourstate.vvp", "-s", "fourstate_tb",
                 *map(str, sources), str(SRAM_MODEL), str(cells), str(testbench)]
        for step, command in (("build", build), ("run", ["vvp", "-n", "fourstate.vvp"])):
            with open(work / f"{step}.log", "w") as log:
                result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
            if result.returncode != 0:
                raise RuntimeError(f"icarus {step} failed (rc {result.returncode}), see {work}/{step}.log")
    except (RuntimeError, OSError, KeyError, subprocess.SubprocessError) as error:
        item("simulation", False, str(error))
        print(f"{TOP}: 0 passed, 1 failed")
        return 1

    log = (work / "run.log").read_text().splitlines()
    finished = "END" in log
    item("simulation", finished and bool(control),
         f"Icarus, {RESET_CYCLES} cycles in reset and {RUN_CYCLES} after, {len(control)} control outputs "
         f"watched, {len(srams)} SRAMs preset" if finished else "the run did not reach its end")

    unknown = {}
    for line in log:
        parts = line.split()
        if parts and parts[0] == "UNKNOWN":
            unknown.setdefault(parts[2], []).append(int(parts[1]))
    for name in control:
        cycles = unknown.get(name, [])
        item(f"defined_{name}", not cycles,
             f"X or Z in {len(cycles)} cycles after reset, from cycle {cycles[0]}" if cycles else
             f"0 or 1 in all {RUN_CYCLES} cycles after reset")
    payload = [line.split()[1] for line in log if line.startswith("UNKNOWN_AT_END ") and
               line.split()[1] not in control]
    print(f"note: payload outputs with X or Z bits at the end (not judged): {', '.join(payload) or 'none'}")
    print(f"FIGURE fourstate_control_outputs {len(control)}")
    print(f"FIGURE fourstate_unknown_control_outputs {len(unknown)}")

    passed = len(control) + 1 - failed
    print(f"{TOP}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
