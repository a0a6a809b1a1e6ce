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
    with open(args.out, "a") as target:
        for name in clock_gates:
            target.write(CLOCK_GATE.format(name=name))
    print(f"cell_models: {len(libraries)} libraries, {len(clock_gates)} clock gates, written to {args.out}")


if __name__ == "__main__":
    main()
