#!/usr/bin/env python3
# Flat timing of the chip in every mode at SS and FF

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description="Time the chip flat in sta, one session for each mode and corner")
parser.add_argument("--slice", required=True, help="final netlist of the slice")
parser.add_argument("--top", required=True, help="final netlist of the top")
parser.add_argument("--slice-spef", help="parasitics of the slice, read for each of the six instances")
parser.add_argument("--top-spef", help="parasitics of the top")
parser.add_argument("--no-parasitics", action="store_true",
                    help="development run on netlists without SPEF; every line then fails with 'no parasitics'")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/flat_sta"))
parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
parser.add_argument("--threads", type=int, default=2, help="threads of each session")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
options = parser.parse_args()

LIBERTY = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
HEADER = ["mode", "corner", "setup_wns", "setup_failing", "hold_wns", "hold_failing", "unconstrained",
          "held_by_mode", "unannotated", "parasitics", "status"]
results = []
printing = threading.Lock()


def say(text):
    with printing:
        print(f"flat-sta: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def liberty(corner):
    """The platform's Liberty of one corner and the SRAMs', as the slice's flow reads them"""
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    scratch = os.path.join(options.out, "orfs")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(flow, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/cfw_slice/config.mk", f"WORK_HOME={scratch}", f"RESULTS_DIR={scratch}/results",
               f"LOG_DIR={scratch}/logs", f"REPORTS_DIR={scratch}/reports", f"OBJECTS_DIR={scratch}/objects",
               f"print-{LIBERTY[corner]}", "print-ADDITIONAL_LIBS"]
    try:
        text = subprocess.run(command, capture_output=True, text=True, timeout=300, check=True).stdout
    except (subprocess.SubprocessError, OSError) as error:
        fail(f"the flow's Liberty lists of {corner} cannot be read: {error}")
    files = []
    for name in (LIBERTY[corner], "ADDITIONAL_LIBS"):
        found = re.search(rf"^{name}: (.*)$", text, re.M)
        if not found or not found.group(1).split():
            fail(f"the flow gives no {name}")
        files += found.group(1).split()
    return files


def session(mode, corner, files):
    """One sta session; its summary line, or a failure when it gave none"""
    label = f"{mode}_{corner}"
    log = os.path.join(options.out, f"{label}.log")
    row = os.path.join(options.out, f"{label}.tsv")
    if os.path.exists(row):
        os.remove(row)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBERTY=" ".join(files),
                       FLAT_SLICE_NETLIST=os.path.abspath(options.slice), FLAT_TOP_NETLIST=os.path.abspath(options.top),
                       FLAT_SDC=os.path.join(ROOT, f"sdc/cfw_top_{mode}.sdc"), FLAT_ROW=row)
    if options.no_parasitics:
        environment["FLAT_NO_PARASITICS"] = "1"
    else:
        environment["FLAT_TOP_SPEF"] = os.path.abspath(options.top_spef or "")
        environment["FLAT_SLICE_SPEF"] = os.path.abspath(options.slice_spef or "")
    say(f"{mode} {corner}: started, log {log}")
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["sta", "-no_splash", "-threads", str(options.threads), "-exit",
                                   os.path.join(ROOT, "scripts/flat_sta.tcl")],
                                  stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=options.timeout,
                                  cwd=options.out).returncode
        except subprocess.TimeoutExpired:
            return f"FAIL {mode} {corner}, timed out after {options.timeout} s", None
        except OSError as error:
            return f"FAIL {mode} {corner}, sta did not start: {error}", None
    with open(log) as stream:
        lines = re.findall(r"^flat-sta: ((?:pass|FAIL) .*)$", stream.read(), re.M)
    if not lines:
        return f"FAIL {mode} {corner}, the session ended (exit {code}) without a result, see {log}", None
    if not os.path.exists(row):
        return (lines[-1] if lines[-1].startswith("FAIL") else f"FAIL {mode} {corner}, the session wrote no row"), None
    with open(row) as stream:
        fields = stream.read().rstrip("\n").split("\t")
    if len(fields) != len(HEADER):
        return f"FAIL {mode} {corner}, unreadable row in {row}", None
    if lines[-1].startswith("pass") and code != 0:
        return f"FAIL {mode} {corner}, the session passed but ended with exit {code}", fields
    return lines[-1], fields


def main():
    os.makedirs(options.out, exist_ok=True)
    if options.no_parasitics:
        say("development run without parasitics: every line fails")
    else:
        for name, path in (("--top-spef", options.top_spef), ("--slice-spef", options.slice_spef)):
            if not path or not os.path.isfile(path):
                fail(f"no parasitics: {name} {path or 'not given'} is missing; name a run without them --no-parasitics")
    for path in (options.slice, options.top):
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
    for mode in options.modes:
        if not os.path.isfile(os.path.join(ROOT, f"sdc/cfw_top_{mode}.sdc")):
            fail(f"no constraints for mode {mode}")

    # Run one session for each mode and corner, a corner's Liberty alone in each
    files = {corner: liberty(corner) for corner in options.corners}
    runs = [(mode, corner) for corner in options.corners for mode in options.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(session, mode, corner, files[corner]): (mode, corner) for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            line, fields = future.result()
            say(line)
            results.append((futures[future], line, fields))

    # Write the table in run order
    table = os.path.join(options.out, "slack.tsv")
    order = {run: index for index, run in enumerate(runs)}
    with open(table, "w") as stream:
        stream.write("# Written by scripts/flat_sta.py; slack in ps\n")
        stream.write("\t".join(HEADER) + "\n")
        for (mode, corner), line, fields in sorted(results, key=lambda result: order[result[0]]):
            if fields is None:
                fields = [mode, corner] + [""] * (len(HEADER) - 3) + ["FAIL"]
            stream.write("\t".join(fields) + "\n")
    say(f"table {table}")
    with open(table) as stream:
        for line in stream.read().splitlines()[1:]:
            say("  " + "  ".join(f"{field:>13}" for field in line.split("\t")))

    failed = [line for _, line, fields in results if fields is not None and not line.startswith("pass")]
    broken = len(runs) - len([fields for _, _, fields in results if fields is not None])
    if failed or broken:
        fail(f"{len(failed)} of {len(runs)} modes and corners miss, {broken} gave no result")
    say(f"pass, {len(runs)} modes and corners")


main()
