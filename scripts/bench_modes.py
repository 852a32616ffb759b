#!/usr/bin/env python3
# Test and BIST pins in every bench run

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "netlist"))
import netlist_sim  # noqa: E402

ROOT = netlist_sim.ROOT
CHECKERS = {"cfw_slice": "tb/cfw_slice_mode_check.sv", "cfw_top": "tb/cfw_top_mode_check.sv"}
LEVELS = ["cfw_slice", "cfw_top"]

check = netlist_sim.Check("bench-modes")
parser = argparse.ArgumentParser(description="Build each level's bench with the mode checkers bound to its top and "
                                             "slices, run every bench run, and check that test_mode and scan_en "
                                             "stay 0 and that bist_run stays 1 through each BIST sequence")
parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
parser.add_argument("--source", action="append", default=[], help="another bench source, such as a fault")
parser.add_argument("--run", action="append", default=[], metavar="LEVEL=PLUSARGS",
                    help="a run in place of the level's own runs; repeat for each run")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/bench_modes"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for each build")
parser.add_argument("--run-timeout", type=int, default=600, help="seconds for each run")
options = parser.parse_args()
check.folder = os.path.abspath(options.out)

SUMMARY = re.compile(r"^mode-check: (\S+): (\d+) core edges with test_mode and scan_en at 0, BIST sequences by slice "
                     r"([\d ]+), (\d+) of them ended by a test reset, (\d+) misses$", re.M)
FAILED = re.compile(r"mode-check: FAIL|BENCH FAIL|ERROR(:| at )|%Error|%Fatal|Assertion failed")
SLICES = {"cfw_slice": 1, "cfw_top": 6}


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def judge(level, plusargs, text, code):
    """None for a run that passes, else the reason"""
    failed = [line.strip() for line in text.splitlines() if FAILED.search(line)]
    if failed:
        return failed[0]
    if code != 0:
        return f"exit code {code}"
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "mode-check: "))]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return f"last line is not BENCH PASS: {lines[-1].strip() if lines else 'no output'}"

    # The level's one checker must report core edges, no miss, and in a BIST run a sequence at each slice
    found = SUMMARY.findall(text)
    if len(found) != 1:
        return f"{len(found)} mode checkers reported, not one"
    scope, edges, sequences, _, misses = found[0]
    counts = [int(count) for count in sequences.split()]
    if len(counts) != SLICES[level]:
        return f"{scope} counted BIST sequences of {len(counts)} slices, not {SLICES[level]}"
    if int(edges) == 0 or int(misses) != 0:
        return f"{scope} saw {edges} core edges and {misses} misses"
    if "test=bist" in plusargs.split() and min(counts) == 0:
        return f"{scope} saw no BIST sequence at some slice ({sequences})"
    return None


def simulate(binary, arguments, log):
    began = time.time()
    with open(log, "w") as output:
        output.write(" ".join(arguments) + "\n")
        output.flush()
        try:
            code = subprocess.run([binary] + arguments, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=options.run_timeout).returncode
        except subprocess.TimeoutExpired:
            return None, None, time.time() - began
    with open(log) as text:
        return text.read().split("\n", 1)[1], code, time.time() - began


def level_runs(level, description):
    chosen = [entry.partition("=")[2] for entry in options.run if entry.partition("=")[0] == level]
    return chosen or description["bench"]["plusargs"]


def bench(level):
    """Build one level's bench and run it; returns (passed, total, misses)"""
    path = check.input(f"{level} design", os.path.join(ROOT, "designs", f"{level}.json"))
    with open(path) as text:
        description = json.load(text)
    period = repr(float(description["clocks"][0]["period_ns"]))
    if description["clocks"][0]["port"] != "core_clk":
        check.fail(f"{path} does not give core_clk first")
    models = [check.file(os.path.join(ROOT, name)) for name in netlist_sim.SRAM_MODELS + [netlist_sim.CLOCK_GATE_MODEL]]
    rtl = [check.file(os.path.join(ROOT, name)) for name in description["files"]]
    sources = [check.file(os.path.join(ROOT, name)) for name in description["bench"]["files"]]
    sources.append(check.input(f"{level} mode checker", os.path.join(ROOT, CHECKERS[level])))
    sources += [check.input("extra source", source) for source in options.source]

    # Build without C++ optimization, as the gate-level checks do. The slice bench took 16.9 minutes to
    # build at the default level, and builds in under a minute so.
    folder = os.path.join(check.folder, level)
    os.makedirs(folder, exist_ok=True)
    check.say(f"{level}: building {description['bench']['top']} with the mode checkers")
    binary = netlist_sim.verilator_build(check, description["bench"]["top"], models + rtl + sources, [], folder, {},
                                         options.timeout, ["--timescale", description["bench"].get("timescale", "1ns/1ps")])

    runs = level_runs(level, description)

    def one(plusargs):
        arguments = plusargs.split() + [f"+period_ns={period}"]
        log = os.path.join(folder, f"{run_name(plusargs)}.log")
        text, code, seconds = simulate(binary, arguments, log)
        verdict = f"timed out after {options.run_timeout} s" if text is None else judge(level, plusargs, text, code)
        if verdict is None:
            _, edges, sequences, cut, _ = SUMMARY.findall(text)[0]
            check.say(f"{level} {run_name(plusargs)}: pass, {edges} core edges, BIST sequences by slice {sequences}, "
                      f"{cut} ended by a test reset ({seconds:.1f} s)")
        else:
            check.say(f"{level} {run_name(plusargs)}: FAIL {verdict} ({seconds:.1f} s)")
        return plusargs, verdict

    with concurrent.futures.ThreadPoolExecutor(netlist_sim.threads()) as pool:
        results = list(pool.map(one, runs))
    misses = [f"{level} {run_name(plusargs)}: {verdict}" for plusargs, verdict in results if verdict]
    passed = len(results) - len(misses)
    check.result(f"{level}: {passed} of {len(results)} runs pass")
    return passed, len(results), misses


def main():
    for entry in options.run:
        if entry.partition("=")[0] not in options.levels or not entry.partition("=")[2].strip():
            check.fail(f"--run {entry} is not LEVEL=PLUSARGS for a level checked here")
    counts = []
    misses = []
    for level in options.levels:
        passed, total, missed = bench(level)
        counts.append(f"{level} {passed} of {total}")
        misses += missed
    for miss in misses:
        check.result(f"miss: {miss}")
    if misses:
        check.fail(f"runs pass: {', '.join(counts)}")
    check.result(f"runs pass: {', '.join(counts)}")


check.run(main)
