#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 cells, from their Liberty functions, for netlist simulation."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import tempfile

# Yosys leaves out cells described by a state table, which are the integrated clock gates. Their
# latch is open while CLK is low and holds through the high phase, so an enable that changes on a
# rising edge reaches GCLK at the next one.
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always_latch begin
    if (!CLK) open = ENA | SE;
  end
  assign GCLK = CLK & open;
endmodule

"""


# The power check reads a cell's activity at its pins only, so a model's own nets and state are
# kept out of the trace. Traced, they made up most of the bench's C++ once the clock tree and hold
# buffers were in the netlists.
def untraced_internals(module):
    lines = module.splitlines()
    header = re.match(r"module (\S+)\((.*)\);$", lines[0])
    if not header:
        raise SystemExit(f"cell_models: unexpected module line {lines[0]}")
    ports = set(header.group(2).replace(" ", "").split(","))
    declarations = []
    body = []
    for line in lines[1:-1]:
        words = line.split()
        if len(words) == 2 and words[0] in ("input", "output", "inout", "wire") and words[1].rstrip(";") in ports:
            declarations.append(line)
        else:
            body.append(line)
    declared = set(line.split()[1].rstrip(";") for line in declarations if line.split()[0] != "wire")
    if declared != ports:
        raise SystemExit(f"cell_models: {header.group(1)} has ports {sorted(ports - declared)} not declared alone")
    return "\n".join([lines[0]] + declarations + ["  /*verilator tracing_off*/"] + body
                     + ["  /*verilator tracing_on*/", lines[-1]]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for group in ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]:
        for vt in ["RVT", "LVT", "SLVT"]:
            found = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise SystemExit(f"cell_models: no typical Liberty for {group} {vt}")
            libraries.append(found[0])

    # Yosys reads plain Liberty only
    clock_gates = []
    with tempfile.TemporaryDirectory() as scratch:
        commands = []
        for path in libraries:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
            clock_gates += re.findall(r"cell \((ICG\w+)\)", text)
            plain = os.path.join(scratch, os.path.basename(path).removesuffix(".gz"))
            with open(plain, "w") as target:
                target.write(text)
            commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {plain}")
        commands.append(f"write_verilog -noattr {args.out}")
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)

    with open(args.out) as source:
        models = source.read()
    for name in clock_gates:
        if re.search(rf"^module {name}\(", models, re.M):
            raise SystemExit(f"cell_models: yosys already modelled {name}")
    models += "".join(CLOCK_GATE.format(name=name) for name in clock_gates)
    modules = re.findall(r"^module .*?^endmodule\n", models, re.M | re.S)
    if len(modules) != len(re.findall(r"^module ", models, re.M)):
        raise SystemExit(f"cell_models: the models of {args.out} do not split into modules")
    with open(args.out, "w") as target:
        for module in modules:
            target.write(untraced_internals(module) + "\n")
    print(f"cell_models: {len(libraries)} libraries, {len(clock_gates)} clock gates, written to {args.out}")


if __name__ == "__main__":
    main()
