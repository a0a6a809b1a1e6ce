"""Scan shift through every chain of a level's netlist: openroad -python -exit scripts/scan_shift.py LEVEL"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (CHAIN_CLOCKS, CHAIN_FLOPS, CHAIN_TOLERANCE, TOP_PARTITION_CHAINS, Report,
                             clock_root, is_latch, is_repeater, is_scan_flop, output_net)

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAM_MODEL = ROOT / "sim" / "fakeregfile_64x64.v"
SIMULATION_TIMEOUT = 3600

# Every clock runs alone for this many cycles beyond the longest chain
EXTRA_CYCLES = 128

# Held in shift mode; every other input is tied low
HELD_INPUTS = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "aresetn": "1'b1"}


def level_chains(level):
    """Clock of every chain of a level, partition chains included."""
    clocks = list(CHAIN_CLOCKS[level])
    if level == "rov_top":
        clocks += ["clk"] * sum(count for _, _, count in TOP_PARTITION_CHAINS)
    return clocks


def read_block(path, level):
    if not path.is_file():
        raise RuntimeError(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != level:
        raise RuntimeError(f"{path} holds no block named {level}")
    return db, block


# Chain tracing in the database
def is_inverter(inst):
    return "INV" in inst.getMaster().getName()


def scan_loads(net, inverted, depth=0):
    """Where the scan path goes from a net, with the inversions on the way."""
    found = []
    if net is None or depth > 64:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName(), inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getMaster().isBlock():
            if pin.startswith("scan_in"):
                found.append(("partition", iterm, inverted))
        elif is_scan_flop(inst):
            if pin == "SI":
                found.append(("flop", inst, inverted))
        elif is_latch(inst) and pin == "D":
            found += scan_loads(output_net(inst), inverted, depth + 1)
        elif is_repeater(inst):
            found += scan_loads(output_net(inst), inverted ^ is_inverter(inst), depth + 1)
    return found


def trace_chain(block, index, partitions):
    """Flops, partition segments and inversions of chain INDEX from scan_in to scan_out."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        raise RuntimeError(f"no port scan_in[{index}]")
    chain = {"flops": [], "segments": [], "length": 0, "inversions": 0}
    net = bterm.getNet()
    inverted = False
    seen = set()
    while True:
        steps = scan_loads(net, inverted)
        where = chain["flops"][-1].getName() if chain["flops"] else f"scan_in[{index}]"
        if not steps:
            raise RuntimeError(f"the scan path ends after {where} ({chain['length']} flops)")
        if len(steps) > 1:
            raise RuntimeError(f"the scan path forks after {where}")
        kind, target, inverted = steps[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise RuntimeError(f"the chain from scan_in[{index}] ends at {target}")
            chain["inversions"] += inverted
            return chain
        if kind == "partition":
            inst = target.getInst()
            pin = target.getMTerm().getName()
            inner = partitions.get(inst.getMaster().getName(), {}).get(pin)
            if inner is None:
                raise RuntimeError(f"no traced chain behind {inst.getName()}/{pin}")
            chain["segments"].append((inst, pin, inner))
            chain["length"] += inner["length"]
            chain["inversions"] += inverted + inner["inversions"]
            out_pin = pin.replace("scan_in", "scan_out")
            output = inst.findITerm(out_pin)
            if output is None:
                raise RuntimeError(f"{inst.getName()} has no pin {out_pin}")
            net = output.getNet()
            inverted = False
            continue
        if target.getName() in seen:
            raise RuntimeError(f"the scan path loops at {target.getName()}")
        seen.add(target.getName())
        chain["flops"].append(target)
        chain["length"] += 1
        chain["inversions"] += inverted + 1
        inverted = False
        net = target.findITerm("QN").getNet()


def check_chain_clocks(chain, clock):
    """Flops of a chain that are not clocked from CLOCK, partition flops included."""
    strays = [f.getName() for f in chain["flops"] if clock_root(f.findITerm("CLK").getNet()) != clock]
    for inst, _, inner in chain["segments"]:
        if clock_root(inst.findITerm("clk").getNet()) != clock or inner["strays"]:
            strays.append(f"{inst.getName()} ({len(inner['strays'])} inside)")
    return strays


def trace_level(report, block, level, partitions, prefix=""):
    chains = {}
    clocks = level_chains(level)
    for index, clock in enumerate(clocks):
        try:
            chain = trace_chain(block, index, partitions)
        except RuntimeError as error:
            report.item(f"{prefix}trace_chain{index}", False, str(error))
            continue
        chain["clock"] = clock
        chain["strays"] = check_chain_clocks(chain, clock)
        chains[index] = chain
        report.item(f"{prefix}trace_chain{index}", not chain["strays"],
                    f"{chain['length']} flops on {clock}, {'inverting' if chain['inversions'] % 2 else 'not inverting'}"
                    + (f"; not on {clock}: {', '.join(chain['strays'][:4])}" if chain["strays"] else ""))

    on_chains = {f.getName() for chain in chains.values() for f in chain["flops"]}
    scan_flops = [i.getName() for i in block.getInsts() if is_scan_flop(i)]
    missing = [name for name in scan_flops if name not in on_chains]
    report.item(f"{prefix}every_flop_traced", not missing and len(chains) == len(clocks),
                f"{len(on_chains)} of {len(scan_flops)} scan flops on the traced chains"
                + (f", not on any: {', '.join(missing[:4])}" if missing else ""))
    return chains


# Netlist and testbench
def write_netlist(odb_path, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb_path}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"openroad could not write {netlist}: {result.stderr.strip()[-300:]}")


def cell_models(work, netlists):
    """Cell models from the kit's Liberty, and empty modules for taps, fillers and decaps."""
    models = work / "asap7_cells.v"
    result = subprocess.run(["python3", str(ROOT / "scripts" / "cell_models.py"), "--platform", str(PLATFORM),
                             "--out", str(models)], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise RuntimeError(f"no cell models: {(result.stderr or result.stdout).strip()[-300:]}")
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    for source in [*netlists, SRAM_MODEL]:
        defined.update(re.findall(r"^module (\w+)", source.read_text(), re.M))

    # Any other cell without a model stops the run
    masters = {}
    for netlist in netlists:
        for master, empty in re.findall(r"^ (\w+) (?:\\\S+ |\S+) \((\)?)", netlist.read_text(), re.M):
            masters[master] = masters.get(master, True) and bool(empty)
    stubs = []
    for master, empty in sorted(masters.items()):
        if master in defined:
            continue
        if not empty:
            raise RuntimeError(f"no simulation model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    physical = work / "asap7_physical.v"
    physical.write_text("".join(stubs))
    return [models, physical, SRAM_MODEL]


def module_ports(netlist, module):
    """Direction and width of each port of MODULE, from the netlist's declarations."""
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line) or line.startswith("endmodule"):
                break
    if not ports:
        raise RuntimeError(f"no ports of {module} in {netlist}")
    return ports


def write_testbench(path, level, ports, chains, cycles):
    clocks = sorted(set(chains), key=chains.index)
    width = len(chains)
    if ports.get("scan_in") != ("input", width) or ports.get("scan_out") != ("output", width):
        raise RuntimeError(f"{level} has scan_in {ports.get('scan_in')} and scan_out {ports.get('scan_out')}, "
                           f"expected {width} chains")
    missing = [c for c in clocks if ports.get(c, ("", 0))[0] != "input"]
    if missing:
        raise RuntimeError(f"{level} has no clock input {', '.join(missing)}")

    connections = []
    for name, (direction, bits) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            tied = HELD_INPUTS.get(name, f"{bits}'b0")
            connections.append(f"    .{name}({tied})")
        else:
            connections.append(f"    .{name}()")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        *[f"  logic {clock} = 1'b0;" for clock in clocks],
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] stimulus [0:{cycles * len(clocks) - 1}];",
        "  integer response;",
        "  integer cycle;",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Each clock alone, 100 MHz",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
    ]
    for phase, clock in enumerate(clocks):
        lines += [
            f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
            f"      scan_in = stimulus[{phase * cycles} + cycle];",
            f"      #4 {clock} = 1'b1;",
            '      #1 $fwrite(response, "%b\\n", scan_out);',
            f"      #5 {clock} = 1'b0;",
            "    end",
        ]
    lines += [
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def simulate(simulator, work, sources):
    sources = [str(s) for s in sources]
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_shift_tb", "-Mdir", "obj", "-j", "2", "--build-jobs", "2",
                 "-CFLAGS", "-O1", *sources]
        run = ["obj/Vscan_shift_tb"]
    else:
        build = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", *sources]
        run = ["vvp", "-n", "scan_shift.vvp"]
    started = time.monotonic()
    for step, command in (("build", build), ("run", run)):
        with open(work / f"{simulator}_{step}.log", "w") as log:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT)
        if result.returncode != 0:
            raise RuntimeError(f"{simulator} {step} failed (rc {result.returncode}), see {work}/{simulator}_{step}.log")
    return time.monotonic() - started


# Response
def measure(inputs, outputs):
    """Delay and inversion that turn a chain's input bits into its output bits, or None."""
    cycles = len(inputs)
    sent = "".join(str(b) for b in inputs)
    inverted = sent.translate(str.maketrans("01", "10"))
    received = "".join(outputs)
    for delay in range(cycles - EXTRA_CYCLES // 2):
        for inversion, pattern in enumerate((sent, inverted)):
            if received[delay:] == pattern[:cycles - delay]:
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAIN_CLOCKS))
    parser.add_argument("--odb", type=Path, help="database (default build/LEVEL/final.odb)")
    parser.add_argument("--slice-odb", type=Path, help="the slice's database, for the top")
    parser.add_argument("--ticket-odb", type=Path, help="the ticket unit's database, for the top")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--work", type=Path, help="work folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    odb_path = (args.odb or ROOT / "build" / args.level / "final.odb").resolve()
    partition_odbs = {
        "rov_slice": (args.slice_odb or odb_path.parent.parent / "rov_slice" / odb_path.name).resolve(),
        "rov_ticket": (args.ticket_odb or odb_path.parent.parent / "rov_ticket" / odb_path.name).resolve(),
    }
    work = (args.work or ROOT / "build" / "checks" / f"scan_{args.level}").resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    report = Report(args.level)
    print(f"scan_shift {args.level}: {odb_path}" + (
        f" with {partition_odbs['rov_slice']} and {partition_odbs['rov_ticket']}" if args.level == "rov_top" else ""))
    chains = level_chains(args.level)

    # Database chains, the partitions' first
    netlists = []
    partitions = {}
    databases = []
    try:
        if args.level == "rov_top":
            for master, path in partition_odbs.items():
                db, block = read_block(path, master)
                databases.append(db)
                traced = trace_level(report, block, master, {}, prefix=f"{master}/")
                partitions[master] = {f"scan_in[{k}]": c for k, c in traced.items()}
                netlists.append((master, path))
        db, block = read_block(odb_path, args.level)
        databases.append(db)
        netlists.insert(0, (args.level, odb_path))
    except RuntimeError as error:
        report.item("read", False, str(error))
        return report.close()
    traced = trace_level(report, block, args.level, partitions)

    # Netlists, cell models and testbench
    try:
        sources = []
        for name, path in netlists:
            netlist = work / f"{name}.v"
            write_netlist(path, netlist)
            sources.append(netlist)
        sources += cell_models(work, sources)
        ports = module_ports(sources[0], args.level)
        longest = max([c["length"] for c in traced.values()] + [int(CHAIN_FLOPS * (1 + CHAIN_TOLERANCE))])
        cycles = longest + EXTRA_CYCLES
        clocks = sorted(set(chains), key=chains.index)

        # Random bits on the chains of the running clock, the others held
        generator = random.Random(args.seed)
        stimulus = {k: [] for k in range(len(chains))}
        with open(work / "stimulus.mem", "w") as handle:
            for clock in clocks:
                for _ in range(cycles):
                    bits = [generator.randint(0, 1) if chains[k] == clock else 0 for k in range(len(chains))]
                    for k, bit in enumerate(bits):
                        stimulus[k].append(bit)
                    handle.write("".join(str(b) for b in reversed(bits)) + "\n")
        tb = work / "scan_shift_tb.sv"
        write_testbench(tb, args.level, ports, chains, cycles)
        seconds = simulate(args.simulator, work, [tb, *sources])
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        report.item("simulation", False, str(error))
        return report.close()

    lines = (work / "response.txt").read_text().split()
    report.item("simulation", len(lines) == cycles * len(clocks),
                f"{args.simulator}, {len(lines)} shift cycles of {cycles * len(clocks)} in {seconds:.0f} s")
    print(f"FIGURE scan_shift_seconds_{args.level} {seconds:.0f}")
    if len(lines) != cycles * len(clocks):
        return report.close()

    # Each chain against its database trace
    shortest = longest_measured = None
    for k, clock in enumerate(chains):
        phase = clocks.index(clock)
        inputs = stimulus[k][phase * cycles:(phase + 1) * cycles]
        outputs = [line[len(chains) - 1 - k] for line in lines[phase * cycles:(phase + 1) * cycles]]
        found = measure(inputs, outputs)
        expected = traced.get(k)
        if found is None:
            unknown = sum(1 for bit in outputs if bit not in "01")
            report.item(f"shift_chain{k}", False,
                        f"the pattern never came out on {clock}" + (f" ({unknown} cycles X or Z)" if unknown else ""))
            continue
        length, inversion = found[0] + 1, found[1]
        shortest = length if shortest is None else min(shortest, length)
        longest_measured = length if longest_measured is None else max(longest_measured, length)
        detail = f"{length} flops, {'inverting' if inversion else 'not inverting'}, on {clock} alone"
        if expected is None:
            report.item(f"shift_chain{k}", False, detail + ", but the database chain could not be traced")
            continue
        ok = length == expected["length"] and inversion == expected["inversions"] % 2
        report.item(f"shift_chain{k}", ok,
                    detail + ("" if ok else f", against {expected['length']} flops, "
                              f"{'inverting' if expected['inversions'] % 2 else 'not inverting'} in the database"))
    if shortest is not None:
        print(f"FIGURE scan_chains_{args.level} {len(chains)}")
        print(f"FIGURE scan_chain_shortest_{args.level} {shortest}")
        print(f"FIGURE scan_chain_longest_{args.level} {longest_measured}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
