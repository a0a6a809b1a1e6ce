#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's: the bench runs on the flat netlists, each window is recorded as SAIF, and OpenSTA gives the power."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TIME_LIMIT_S = 3600


# A run past the time limit counts as failed, with its log kept
def run_logged(command, log_path, environment=None):
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                  timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log_path) as log:
        text = log.read()
    return code, text


# The bench's last line, ahead of Verilator's own report, is its verdict
def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text


def figures(text):
    found = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M):
        found[match.group(1)] = float(match.group(2))
    return found


# Verilator's SAIF counts toggles from $dumpvars on, but its duration and T0 from time zero. Both
# are set to the window, so that OpenSTA divides the toggles by the window's length. The file also
# holds the bench's packages beside the bench, and OpenSTA reads only the first top instance, so
# the bench's is kept alone.
def trim_saif(path, window_ps, top):
    with open(path) as saif:
        text = saif.read()
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {window_ps})", text, count=1)
    if count != 1:
        raise RuntimeError(f"{path} has no DURATION")

    def fix_times(match):
        high = int(match.group(2))
        unknown = int(match.group(3)) + int(match.group(4))
        return f"(T0 {window_ps - high - unknown}) (T1 {high}) (TZ {match.group(3)}) (TX {match.group(4)})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", fix_times, text)

    header_end = text.index("(INSTANCE ")
    start = text.index(f"(INSTANCE {top}\n")
    depth = 0
    position = start
    while True:
        character = text[position]
        if character == "\\":
            position += 1
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                break
        position += 1
    with open(path, "w") as saif:
        saif.write(text[:header_end] + text[start:position + 1] + "\n)\n")


# Share of pins with activity, from OpenSTA's report_activity_annotation: one count for each
# source of activity, and one of pins without any
def annotated_pct(text):
    counts = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M))
    if "unannotated" not in counts or len(counts) < 2:
        return None
    total = sum(counts.values())
    return 100.0 * (total - counts["unannotated"]) / total


# Each step gives its report lines and its problems, which are printed in order once both windows
# are done
def record_window(args, name, plusargs, saif):
    if args.reuse and os.path.exists(saif):
        return [f"idle power: {saif} reused"], []
    if os.path.exists(saif):
        os.remove(saif)
    log_path = f"{args.work}/{name}_bench.log"
    code, text = run_logged([args.sim] + plusargs, log_path)
    if code is None:
        return [], [f"{name}: the bench ran past {TIME_LIMIT_S} s (see {log_path})"]
    if code != 0 or not bench_passed(text):
        return [], [f"{name}: the bench did not pass on the netlists (see {log_path})"]
    values = figures(text)
    start = values.get(f"{name}_start_ns")
    end = values.get(f"{name}_end_ns")
    if start is None or end is None or end <= start:
        return [], [f"{name}: no window in the bench's FIGURE lines"]
    lines = [f"FIGURE {name}_window_ns {end - start:.1f}"]
    log_path = f"{args.work}/{name}_window.log"
    window = [f"+power_file={saif}", f"+power_from_ns={start}", f"+power_to_ns={end}"]
    code, text = run_logged([args.sim] + plusargs + window, log_path)
    if code is None:
        return lines, [f"{name}: the window ran past {TIME_LIMIT_S} s (see {log_path})"]
    if code != 0 or "power_window: recorded" not in text or not os.path.exists(saif):
        return lines, [f"{name}: the window was not recorded (see {log_path})"]
    trim_saif(saif, round((end - start) * 1000), "rov_top_tb")
    return lines, []


def window_power(args, name, saif, threads):
    prefix = "swapped_" if args.swap else ""
    report = f"{args.work}/{prefix}{name}_power.json"
    log_path = f"{args.work}/{prefix}{name}_power.log"
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, POWER_SAIF=saif, POWER_JSON=report,
                       POWER_SCOPE="rov_top_tb/dut", FLAT_CORNER="typical", ROV_MODE="func")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/window_power.tcl"]
    code, text = run_logged(command, log_path, environment)
    if code is None:
        return None, [], [f"{name}: the power session ran past {TIME_LIMIT_S} s (see {log_path})"]
    if code != 0 or not os.path.exists(report):
        return None, [], [f"{name}: the power session failed (see {log_path})"]
    annotated = annotated_pct(text)
    if annotated is None:
        return None, [], [f"{name}: no activity annotation count in {log_path}"]
    lines = [f"FIGURE {name}_annotated_pins_pct {annotated:.1f}"]
    problems = []
    if annotated < args.min_annotated_pct:
        problems.append(f"{name}: activity on {annotated:.1f}% of pins, at least {args.min_annotated_pct}% needed")
    with open(report) as source:
        power = json.load(source)
    total = power["Total"]["total"]
    macro = power["Macro"]["total"]
    pad = power["Pad"]["total"]
    cell_power = total - macro - pad
    lines.append(f"FIGURE {name}_cell_power_mw {cell_power * 1e3:.3f}")
    lines.append(f"FIGURE {name}_macro_power_mw {macro * 1e3:.3f}")
    return cell_power, lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="the bench built on the netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--swap", action="store_true", help="judge each window with the other's activity")
    parser.add_argument("--reuse", action="store_true", help="take windows already recorded in the folder")
    parser.add_argument("--jobs", type=int, default=1, help="threads for the runs and power sessions together")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    period_ns = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        for name in ("workload", "idle"):
            if f"+test={name}" in words:
                runs[name] = words
    problems = []
    for name in ("workload", "idle"):
        if name not in runs:
            problems.append(f"design.json has no bench run +test={name}")
    if problems:
        return finish(problems)

    # Each run once to find its window, then again recording only the window. With --reuse, the
    # windows recorded by an earlier run in the same folder are taken as they are. The two windows
    # and then their power sessions run side by side, within the threads given.
    os.makedirs(args.work, exist_ok=True)
    saif = {name: f"{args.work}/{name}.saif" for name in runs}
    workers = min(args.jobs, len(runs))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        jobs = [pool.submit(record_window, args, name, runs[name] + [f"+period_ns={period_ns}"], saif[name])
                for name in runs]
        for job in jobs:
            lines, found = job.result()
            for line in lines:
                print(line)
            problems += found
    if problems:
        return finish(problems)

    # Standard-cell power of each window at the typical corner
    if args.swap:
        saif = {"workload": saif["idle"], "idle": saif["workload"]}
        print("idle power: activity files swapped")
    threads = max(1, args.jobs // workers)
    cell_power = {}
    with ThreadPoolExecutor(max_workers=workers) as pool:
        jobs = {name: pool.submit(window_power, args, name, saif[name], threads) for name in ("workload", "idle")}
        for name, job in jobs.items():
            power, lines, found = job.result()
            for line in lines:
                print(line)
            problems += found
            if power is not None:
                cell_power[name] = power
    if problems:
        return finish(problems)

    ratio = 100.0 * cell_power["idle"] / cell_power["workload"]
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    if ratio > args.limit_pct:
        problems.append(f"idle standard-cell power is {ratio:.2f}% of the workload's, limit {args.limit_pct}%")
    return finish(problems)


def finish(problems):
    for problem in problems:
        print(f"FAIL  {problem}")
    print("idle power: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
