# ------------------------------------------------------------------------------
# reset_x.py : four-state reset check of every level in Icarus
# ------------------------------------------------------------------------------

# Each level runs in its own harness with idle inputs, once on its RTL and
# once on its synthesised netlist (the top with its partitions' netlists).
# A control output that is X or Z in any sample after the reset
# synchronisers release fails the run. Data outputs are reported only.
#
# --break force holds one control output at X for 16 cycles from the
# harness, which every run must fail. --break input leaves the main valid
# input of each level at X instead of 0; the RTL's if statements take X as
# false, so only the netlist runs see it.

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE      = os.path.dirname(os.path.abspath(__file__))
MODELS    = os.path.join(ROOT, "scripts", "scan_flush")
LEVELS    = ("fac_bank", "fac_dram", "fac_top")
TIME_OUT  = 1200
JOBS      = int(os.environ.get("RESET_X_JOBS", "3"))
MINIMUM   = 500

RESULT = re.compile(r"^RESET (control|data)\s+(.+?)\s+(\d+) samples, (none|\d+) unknown(?:, first at (\S+) ns)?")


def rtl(*folders):
    files = [os.path.join(ROOT, "rtl", "common", "fac_pkg.sv")]
    files += sorted(path for path in glob.glob(os.path.join(ROOT, "rtl", "common", "fac_*.sv"))
                    if not path.endswith("fac_pkg.sv"))
    for folder in folders:
        files += sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.sv")))
    # the PHY's port-list stub gives way to its model
    return [path for path in files if not path.endswith(os.path.join("top", "dram_phy.sv"))]


def synthesised(level):
    return os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base", "1_2_yosys.v")


SOURCES = {
    "fac_bank": {"rtl": lambda: rtl("bank"), "netlist": lambda: [synthesised("fac_bank")]},
    "fac_dram": {"rtl": lambda: rtl("dram"), "netlist": lambda: [synthesised("fac_dram")]},
    "fac_top":  {"rtl": lambda: rtl("bank", "dram", "top"),
                 "netlist": lambda: [synthesised(level) for level in LEVELS[::-1]]},
}


def cell_models(work):
    models = os.path.join(work, "models", "cells.v")
    generator = os.path.join(MODELS, "liberty_models.py")
    if not os.path.exists(models) or os.path.getmtime(models) < os.path.getmtime(generator):
        os.makedirs(os.path.dirname(models), exist_ok=True)
        part = f"{models}.{os.getpid()}"
        status = subprocess.run([sys.executable, generator, part, part + ".json"]).returncode
        if status != 0:
            return None
        os.replace(part, models)
    return models


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def run_level(level, view, break_mode, work, models, report):
    name = f"{level} {view}"
    run_dir = os.path.join(work, f"{level}_{view}" + (f"_{break_mode}" if break_mode else ""))
    os.makedirs(run_dir, exist_ok=True)
    bench = os.path.join(HERE, f"reset_x_{level.split('_')[1]}_tb.sv")

    design = SOURCES[level][view]()
    missing = [path for path in design if not os.path.exists(path)]
    if missing:
        return [f"{name}: no {os.path.relpath(missing[0], ROOT)}"]

    # RTL files that Icarus rejects are compiled from rewritten copies
    package = os.path.join(ROOT, "rtl", "common", "fac_pkg.sv")
    if view == "rtl":
        copies = subprocess.run([sys.executable, os.path.join(HERE, "icarus_copies.py"),
                                 os.path.join(run_dir, "icarus"), package] + design,
                                capture_output=True, text=True)
        if copies.returncode != 0:
            return [f"{name}: icarus_copies.py failed: {copies.stderr.strip()}"]
        design = copies.stdout.split()
        for note in copies.stderr.splitlines():
            report.append(f"RESET note    {note}")

    command_file = os.path.join(run_dir, "icarus.f")
    with open(command_file, "w") as stream:
        stream.write("+timescale+1ns/1ps\n")
    defines = [f"-DRESET_X_BREAK_{break_mode.upper()}"] if break_mode else []
    # the top's bench and RTL also import the ring class package, netlist or not
    packages = [package]
    if level == "fac_top":
        packages.append(os.path.join(ROOT, "rtl", "top", "fac_ring_class_pkg.sv"))
    sources = packages + [bench] + [path for path in design if path not in packages] + \
              sorted(glob.glob(os.path.join(ROOT, "macros", "*.sv"))) + \
              [os.path.join(ROOT, "macros", "dram_phy", "dram_phy_model.sv"),
               os.path.join(HERE, "reset_x_watch.sv"), os.path.join(MODELS, "clock_gate_model.sv"), models]

    simulation = os.path.join(run_dir, "reset_x.vvp")
    compile_log = os.path.join(run_dir, "iverilog.log")
    start = time.time()
    with open(compile_log, "w") as stream:
        status = subprocess.run(["iverilog", "-g2012", "-f", command_file, "-o", simulation,
                                 "-s", os.path.basename(bench)[:-3]] + defines + sources,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return [f"{name}: Icarus could not compile it, see {os.path.relpath(compile_log, ROOT)}"]

    run_log = os.path.join(run_dir, "vvp.log")
    try:
        with open(run_log, "w") as stream:
            status = subprocess.run(["vvp", "-n", simulation], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT).returncode
    except subprocess.TimeoutExpired:
        return [f"{name}: no result within {TIME_OUT} s"]
    if status != 0:
        return [f"{name}: vvp ended with status {status}, see {os.path.relpath(run_log, ROOT)}"]
    report.append(f"RESET {name}: compiled and run in {time.time() - start:.0f} s")

    # verdict
    text = open(bench).read()
    expected = text.count("reset_x_watch #(") - text.count('.KIND("data")')
    problems = []
    controls = 0
    phy_messages = []
    for line in open(run_log):
        line = line.rstrip()
        if line.startswith("dram_phy:"):
            phy_messages.append(line)
        match = RESULT.match(line)
        if not match:
            if line.startswith("RESET info"):
                report.append(line)
            continue
        kind, signal, samples, unknown = match.group(1), match.group(2), int(match.group(3)), match.group(4)
        report.append(line)
        if kind != "control":
            continue
        controls += 1
        if unknown != "none":
            problems.append(f"{name}: {signal} unknown in {unknown} of {samples} samples from {match.group(5)} ns")
        elif samples < MINIMUM:
            problems.append(f"{name}: {signal} sampled {samples} times only")
    if controls != expected:
        problems.append(f"{name}: {controls} control outputs reported, {expected} watched")
    if phy_messages:
        report.append(f"RESET info    PHY model: {len(phy_messages)} messages, first: {phy_messages[0]}")
    return problems


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--view", action="append", choices=("rtl", "netlist"))
    parser.add_argument("--break", dest="break_mode", default="", choices=("", "1", "force", "input"))
    arguments = parser.parse_args()
    if arguments.break_mode == "1":
        arguments.break_mode = "force"

    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            print(f"RESET FAIL {tool} is not on PATH")
            sys.exit(1)

    work = os.path.join(ROOT, "build", "reset_x")
    models = cell_models(work)
    if not models:
        print("RESET FAIL cell models could not be generated")
        sys.exit(1)

    # up to three runs at once, reported in order
    runs = [(level, view) for level in arguments.level or LEVELS for view in arguments.view or ("rtl", "netlist")]
    reports = [[] for _ in runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = [pool.submit(run_level, level, view, arguments.break_mode, work, models, report)
                   for (level, view), report in zip(runs, reports)]
    failures = []
    for (level, view), report, result in zip(runs, reports, results):
        problems = result.result()
        for line in report:
            print(line)
        for problem in problems:
            print(f"RESET FAIL {problem}")
        if not problems:
            print(f"RESET PASS {level} {view}")
        failures += problems

    if failures:
        print(f"RESET FAIL {len(failures)} failures in {len(runs)} runs")
        sys.exit(1)
    print(f"RESET PASS {len(runs)} runs, no control output unknown after reset")


if __name__ == "__main__":
    main()
