#!/usr/bin/env python3
"""Outline, macro placement and pin placement of one level, derived from its synthesis."""

import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [
    PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
] + [PLATFORM_DIR / "lef" / "fakeregfile_64x64.lef"]

# Placement grid: sites are 0.054 by 0.27 um, and M4/M5 tracks 0.048 um apart.
# Partitions sit on a 0.432 by 2.16 um grid in the top, so their rows and pin
# tracks line up with the top's.
X_GRID = 0.432
Y_GRID = 2.16
CORE_INSET_X = 2 * X_GRID
CORE_INSET_Y = Y_GRID / 2

UTILIZATION = {"rov_slice": 0.52, "rov_ticket": 0.58}

# Slice height over width. Four slices in a row and the ticket unit at full
# height then make a top about twice as wide as tall.
SLICE_ASPECT = 2.1

# Top: channels between partitions, the crossbar band over the slices, the
# strip under the slices for the L2 wires and the east strip for the register
# block and test pins
CHANNEL = 10.0
BAND = 30.0
SOUTH_STRIP = 4.32
WEST_STRIP = 4.32
EAST_STRIP = 10.0

# Slice SRAM column: distance kept free of dense logic west of the pins, where
# hold buffers on the read and write pins go
SRAM_MASTER = "fakeregfile_64x64"
HOLD_BUFFER_STRIP = 6.0



def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def near(value, grid):
    return round(value / grid) * grid


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top):
    """Instance masters and port names, one for each bit, of the top module of a flat netlist."""
    masters = {}
    ports = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        words = line.split()
        if len(words) >= 2 and words[0] in ("input", "output", "inout"):
            name = words[-1].rstrip(";").lstrip("\\")
            bus = re.search(r"\[(\d+):(\d+)\]", line)
            width = abs(int(bus.group(1)) - int(bus.group(2))) + 1 if bus else 1
            ports += [name] * width
            continue
        match = re.match(r"^\s+(\S+)\s+(\S+)\s*\($", line)
        if match:
            masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters, ports


def synthesized_area(level, work):
    results = work / level / "results" / "asap7" / level / "base"
    masters, ports = read_netlist(results / "1_2_yosys.v", level)
    sizes = read_lef_sizes(CELL_LEFS)
    cells = 0.0
    macros = []
    for name, master in masters.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("DFFHQN"):
            # The scan swap replaces it by the SDFH of the same drive
            width, height = sizes[master.replace("DFFHQN", "SDFH")]
        if master == SRAM_MASTER:
            macros.append(name)
        else:
            cells += width * height
    sram_width, sram_height = sizes[SRAM_MASTER]
    return cells, len(macros) * sram_width * sram_height, len(macros), ports


def top_height(slice_height):
    return up(SOUTH_STRIP + slice_height + BAND, Y_GRID)


def partition_outline(level, work):
    """Die width and height of a partition, on the top's grid."""
    cells, macro_area, _, _ = synthesized_area(level, work)
    core_area = (cells + macro_area) / UTILIZATION[level]
    if level == "rov_slice":
        core_width = math.sqrt(core_area / SLICE_ASPECT)
        height = up(core_area / core_width + 2 * CORE_INSET_Y, Y_GRID)
    else:
        _, slice_height = partition_outline("rov_slice", work)
        height = top_height(slice_height) - 2 * SOUTH_STRIP
        core_width = core_area / (height - 2 * CORE_INSET_Y)
    width = up(core_width + 2 * CORE_INSET_X, X_GRID)
    return width, height


def check_ports(ports, groups):
    """Every port must fall in exactly one pin group."""
    unplaced = []
    for port in ports:
        hits = [g for g in groups if any(fnmatch.fnmatch(port, p) for p in g[1])]
        if len(hits) != 1:
            unplaced.append(f"{port} ({len(hits)} groups)")
    if unplaced:
        sys.exit("floorplan.py: ports without exactly one pin group: " + ", ".join(unplaced))


def pin_lines(groups):
    lines = []
    for comment, patterns, region in groups:
        lines.append(f"# {comment}")
        lines.append(f"set_io_pin_constraint -region {region} -pin_names [get_ports {{{' '.join(patterns)}}}]")
        lines.append("")
    return lines


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines).rstrip() + "\n")


def outline_lines(width, height):
    return [
        f"export DIE_AREA = 0 0 {fmt(width)} {fmt(height)}",
        f"export CORE_AREA = {fmt(CORE_INSET_X)} {fmt(CORE_INSET_Y)} "
        f"{fmt(width - CORE_INSET_X)} {fmt(height - CORE_INSET_Y)}",
    ]


def slice_floorplan(work, out):
    width, height = partition_outline("rov_slice", work)
    cells, macro_area, sram_count, ports = synthesized_area("rov_slice", work)
    sram_width, sram_height = read_lef_sizes(CELL_LEFS)[SRAM_MASTER]
    core_top = height - CORE_INSET_Y
    core_right = width - CORE_INSET_X

    # SRAMs spread evenly down the east edge, flush with the core
    column_x = CORE_INSET_X + math.floor((core_right - sram_width - CORE_INSET_X) / 0.054) * 0.054
    gap = (core_top - CORE_INSET_Y - sram_count * sram_height) / (sram_count + 1)
    rows = [near(CORE_INSET_Y + gap + i * (sram_height + gap), Y_GRID) for i in range(sram_count)]
    rows.reverse()
    column_bottom = rows[-1]
    column_top = rows[0] + sram_height

    write(out / "outline.mk", outline_lines(width, height))
    write(out / "macros.tcl", [
        "# Payload SRAMs: one column against the east edge, pins facing the logic",
        f"set column_x {fmt(column_x)}",
        f"set rows {{{' '.join(fmt(y) for y in rows)}}}",
        "set srams {}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"  if {{[[$inst getMaster] getName] eq \"{SRAM_MASTER}\"}} {{",
        "    lappend srams [$inst getName]",
        "  }",
        "}",
        "set srams [lsort -dictionary $srams]",
        "if {[llength $srams] != [llength $rows]} {",
        "  utl::error FLW 901 \"expected [llength $rows] SRAMs, found [llength $srams]\"",
        "}",
        "foreach sram $srams y $rows {",
        "  place_macro -macro_name $sram -location [list $column_x $y] -orientation R0",
        "}",
    ])
    write(out / "hold_room.tcl", [
        "# Half density west of the SRAM pins during global placement, which leaves room",
        "# for the hold buffers that the read and write pins need after the clock tree",
        f"create_blockage -region {{{fmt(column_x - HOLD_BUFFER_STRIP)} {fmt(column_bottom)} "
        f"{fmt(column_x)} {fmt(column_top)}}} -max_density 50",
    ])

    center = width / 2
    groups = [
        ("Core clock at the middle of the north edge",
         ["clk"], f"top:{fmt(center - 1)}-{fmt(center + 1)}"),
        ("Writes from the crossbar, retire link, register fields, reset and test, north edge",
         ["xw_*", "rt_*", "cf_*", "st_*", "idle", "rst_n", "scan_*", "test_mode"], "top:*"),
        ("L2 bank, south edge", ["l2_*"], "bottom:*"),
    ]
    check_ports(ports, groups)
    write(out / "pins.tcl", pin_lines(groups))
    report("rov_slice", width, height, cells, macro_area)


def ticket_floorplan(work, out):
    width, height = partition_outline("rov_ticket", work)
    cells, macro_area, _, ports = synthesized_area("rov_ticket", work)
    _, slice_height = partition_outline("rov_slice", work)
    band_bottom = slice_height
    write(out / "outline.mk", outline_lines(width, height))
    groups = [
        ("Rasterizer stamps and ticket return, west edge", ["rs_*", "td_*"], "left:*"),
        ("Retire links, register fields, clock, reset and test, east edge beside the band",
         ["rt*_*", "st_*", "idle", "clk", "rst_n", "scan_*", "test_mode"],
         f"right:{fmt(band_bottom)}-{fmt(height - 1)}"),
    ]
    check_ports(ports, groups)
    write(out / "pins.tcl", pin_lines(groups))
    report("rov_ticket", width, height, cells, macro_area)


def top_floorplan(work, out, build):
    sizes = read_lef_sizes([build / p / f"{p}.lef" for p in ("rov_slice", "rov_ticket")])
    slice_width, slice_height = sizes["rov_slice"]
    ticket_width, ticket_height = sizes["rov_ticket"]
    channel = up(CHANNEL, X_GRID)
    height = top_height(slice_height)
    ticket_x = WEST_STRIP
    slice_x = up(ticket_x + ticket_width + channel, X_GRID)
    width = up(slice_x + 4 * slice_width + 3 * channel + EAST_STRIP, X_GRID)
    _, ports = read_netlist(work / "rov_top" / "results" / "asap7" / "rov_top" / "base" / "1_2_yosys.v", "rov_top")

    write(out / "outline.mk", outline_lines(width, height))
    write(out / "l2_bank.tcl", [
        "# Index j of the slice instance that drives the top's l2b<j>_ ports",
        "proc l2_bank {inst} {",
        "  foreach iterm [$inst getITerms] {",
        "    set net [$iterm getNet]",
        "    if {$net eq \"NULL\" || ![string match l2_* [[$iterm getMTerm] getName]]} {",
        "      continue",
        "    }",
        "    foreach bterm [$net getBTerms] {",
        "      if {[regexp {^l2b(\\d+)_} [$bterm getName] -> index]} {",
        "        return $index",
        "      }",
        "    }",
        "  }",
        "  utl::error FLW 902 \"[$inst getName] drives no l2b<j>_ port\"",
        "}",
    ])
    write(out / "macros.tcl", [
        "# Partition pitch and rows",
        f"set slice_x {fmt(slice_x)}",
        f"set slice_pitch {fmt(slice_width + channel)}",
        f"set south_y {fmt(SOUTH_STRIP)}",
        "",
        "# Slice j stands above its l2b<j>_ pins, west to east; j is read from the top",
        "# ports that its L2 pins drive",
        "source [file join [file dirname [info script]] l2_bank.tcl]",
        "",
        "set block [ord::get_db_block]",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] ne \"rov_slice\"} {",
        "    continue",
        "  }",
        "  set index [l2_bank $inst]",
        "  place_macro -macro_name [$inst getName] -orientation R0 \\",
        "    -location [list [expr {$slice_x + $index * $slice_pitch}] $south_y]",
        "}",
        "",
        "# Ticket unit at the west end, full height",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"rov_ticket\"} {",
        f"    place_macro -macro_name [$inst getName] -location {{{fmt(WEST_STRIP)} {fmt(SOUTH_STRIP)}}} -orientation R0",
        "  }",
        "}",
    ])

    center = width / 2
    east_span = f"right:{fmt(height / 2)}-{fmt(height - 1)}"
    # Shader port j spans the north edge over slice j. All 836 inputs over the middle
    # 100 um crowded their entry registers and hold buffers there, and the ECO's route
    # did not clear it (6,939 violations at x 199 to 233 um, top_route_3).
    sw_ports = sorted({re.match(r"(sw\d+)_", p).group(1) for p in ports if re.match(r"sw\d+_", p)},
                      key=lambda name: int(name[2:]))
    if len(sw_ports) != 4:
        sys.exit(f"floorplan.py: {len(sw_ports)} shader ports, the pin plan has one for each of 4 slices")
    sw_groups = []
    for index, name in enumerate(sw_ports):
        left = slice_x + index * (slice_width + channel) + 1
        right = left + slice_width - 2
        # slice 1's span holds the clock and reset pins too, which the placer keeps apart
        sw_groups.append((f"Shader write port {index}, north edge over slice {index}",
                          [f"{name}_*"], f"top:{fmt(left)}-{fmt(right)}"))
    groups = [
        ("Core clock and reset at the middle of the north edge",
         ["clk", "rst_n"], f"top:{fmt(center - 1.5)}-{fmt(center + 1.5)}"),
        *sw_groups,
        ("Rasterizer stamps and ticket return, west edge", ["rs_*", "td_*"], "left:*"),
        ("Register port, its clock and reset, and test, east edge",
         ["aclk", "aresetn", "axi_*", "scan_*", "test_mode"], east_span),
    ]
    l2_groups = [("L2 banks, south edge", ["l2b*"], "bottom:*")]
    check_ports(ports, groups + l2_groups)
    lines = pin_lines(groups)
    # Each L2 port stands straight under its slice's pin, on the same M5 track. The
    # slices were signed off with the whole L2 budget at their pins, and a 38 um jog from
    # l2b2_ready to its pin cost 16 ps of setup at global route (top_grt_7).
    lines += [
        "# L2 bank j, south edge, each port under slice j's pin",
        "source [file join [file dirname [info script]] l2_bank.tcl]",
        "set block [ord::get_db_block]",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] ne \"rov_slice\"} {",
        "    continue",
        "  }",
        "  set prefix l2b[l2_bank $inst]_",
        "  foreach iterm [$inst getITerms] {",
        "    set name [[$iterm getMTerm] getName]",
        "    if {![string match l2_* $name]} {",
        "      continue",
        "    }",
        "    set port $prefix[string range $name 3 end]",
        "    if {[$block findBTerm $port] eq \"NULL\"} {",
        "      utl::error FLW 903 \"[$inst getName]/$name has no port $port\"",
        "    }",
        "    set box [$iterm getBBox]",
        "    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]",
        f"    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {{0.024 0.084}} -force_to_die_boundary",
        "  }",
        "}",
    ]
    write(out / "pins.tcl", lines)
    print(f"rov_top: die {fmt(width)} x {fmt(height)} um, aspect {width / height:.2f}, "
          f"slices at x = {fmt(slice_x)} + j * {fmt(slice_width + channel)}, channel {fmt(channel)} um")


def report(level, width, height, cells, macro_area):
    core = (width - 2 * CORE_INSET_X) * (height - 2 * CORE_INSET_Y)
    print(f"{level}: die {fmt(width)} x {fmt(height)} um, cells {cells:.0f} um2 with scan, "
          f"macros {macro_area:.0f} um2, utilization {100 * (cells + macro_area) / core:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rov_slice", "rov_ticket", "rov_top"])
    parser.add_argument("--work", type=Path, required=True, help="folder with one ORFS work folder per level")
    parser.add_argument("--build", type=Path, help="folder with the partitions' abstracts (top only)")
    args = parser.parse_args()
    out = args.work / args.level / "floorplan"
    if args.level == "rov_slice":
        slice_floorplan(args.work, out)
    elif args.level == "rov_ticket":
        ticket_floorplan(args.work, out)
    else:
        top_floorplan(args.work, out, args.build)


if __name__ == "__main__":
    main()
