#!/usr/bin/env python3
# Static IR drop of the slice and the top in scan shift

import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description="Static IR drop in scan shift, the slice first, then the top with the slice's power")
parser.add_argument("--slice", required=True, help="database of the slice")
parser.add_argument("--top", help="database of the top; without it the run fails after the slice")
parser.add_argument("--slice-spef", help="parasitics of the routed slice")
parser.add_argument("--top-spef", help="parasitics of the routed top")
parser.add_argument("--slice-limit", type=float, default=0.4, help="percent of VDD")
parser.add_argument("--top-limit", type=float, default=2.0, help="percent of VDD")
parser.add_argument("--bumps", default=os.path.join(ROOT, "signoff/cfw_top.bumps.toml"), help="sign-off's feed points of the top")
parser.add_argument("--bump-size", type=float, default=1.6, help="um, side of each feed point's source")
parser.add_argument("--pin-piece", type=float, default=5.4, help="um, pieces that the slice's supply pins are cut into at the top")
parser.add_argument("--sram-mw", default="fakeram_256x128 2.0 fakeram7_128x64 1.0", help="power of each SRAM, as master and mW")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/ir_shift"))
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each level")
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()

FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def say(text):
    print(f"ir-shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def flow_lists():
    """The platform's typical Liberty and the SRAMs', as the slice's flow reads them"""
    scratch = os.path.join(options.out, "orfs")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(FLOW, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/cfw_slice/config.mk", f"WORK_HOME={scratch}", f"RESULTS_DIR={scratch}/results",
               f"LOG_DIR={scratch}/logs", f"REPORTS_DIR={scratch}/reports", f"OBJECTS_DIR={scratch}/objects",
               "print-TC_NLDM_LIB_FILES", "print-ADDITIONAL_LIBS", "print-PLATFORM_DIR"]
    try:
        text = subprocess.run(command, capture_output=True, text=True, timeout=300, check=True).stdout
    except (subprocess.SubprocessError, OSError) as error:
        fail(f"the flow's Liberty lists cannot be read: {error}")
    found = {}
    for name in ("TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS", "PLATFORM_DIR"):
        match = re.search(rf"^{name}: (.*)$", text, re.M)
        if not match or not match.group(1).split():
            fail(f"the flow gives no {name}")
        found[name] = match.group(1).strip()
    return found


def openroad(arguments, environment, log, label):
    """Exit code of an openroad session logged to a file, failing on a time-out or a missing tool"""
    with open(log, "w") as stream:
        try:
            return subprocess.run(["openroad", "-no_init", "-exit", *arguments], stdout=stream,
                                  stderr=subprocess.STDOUT, env=environment, timeout=options.timeout,
                                  cwd=options.out).returncode
        except subprocess.TimeoutExpired:
            fail(f"{label}: timed out after {options.timeout} s, see {log}")
        except OSError as error:
            fail(f"{label}: openroad did not start: {error}")


def level(name, database, spef, limit, extra):
    """One openroad session; the summary lines, and the level's shift power in mW"""
    lists = flow_lists()
    log = os.path.join(options.out, f"{name}.log")
    environment = dict(os.environ, IR_LEVEL=name, IR_ODB=os.path.abspath(database),
                       IR_SDC=os.path.join(ROOT, f"sdc/cfw_{name}_shift.sdc"), IR_LIMIT=str(limit), IR_OUT=options.out,
                       IR_LIBERTY=f"{lists['TC_NLDM_LIB_FILES']} {lists['ADDITIONAL_LIBS']}",
                       PLATFORM_DIR=lists["PLATFORM_DIR"], IR_SPEF=os.path.abspath(spef) if spef else "", **extra)
    power_file = os.path.join(options.out, f"{name}.power")
    if os.path.exists(power_file):
        os.remove(power_file)
    say(f"{name}: started, log {log}")
    code = openroad(["-threads", str(options.threads), os.path.join(ROOT, "scripts/ir_shift.tcl")],
                    environment, log, name)
    with open(log) as stream:
        lines = re.findall(r"^ir-shift: ((?:pass|FAIL) .*)$", stream.read(), re.M)
    for line in lines:
        say(line)
    rails = [line for line in lines if re.match(rf"(pass|FAIL) {name} (VDD|VSS) worst drop", line)]
    if len(rails) != 2:
        fail(f"{name}: the session ended (exit {code}) without both rails' drops, see {log}")
    if code != 0 and all(line.startswith("pass") for line in lines):
        fail(f"{name}: the session ended with exit {code} after passing, see {log}")
    if not os.path.exists(power_file):
        fail(f"{name}: the session wrote no power, see {log}")
    with open(power_file) as stream:
        power = float(stream.read())
    return [line for line in lines if not line.startswith("pass")], power


def cut_pins(database):
    """A copy of the top's database whose slices have their supply pins cut into pieces"""
    path = os.path.join(options.out, "top_cut.odb")
    log = os.path.join(options.out, "top_cut.log")
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, CUT_ODB=os.path.abspath(database), CUT_PIECE=str(options.pin_piece),
                       CUT_MASTERS="cfw_slice", CUT_OUT=path)
    say(f"top: cutting the slices' supply pins, log {log}")
    code = openroad([os.path.join(ROOT, "scripts/ir_cut_pins.tcl")], environment, log, "top: cutting the pins")
    with open(log) as stream:
        lines = re.findall(r"^ir-shift: (cfw_slice supply pins cut into .*)$", stream.read(), re.M)
    if code != 0 or not lines or not os.path.exists(path):
        fail(f"top: the slices' supply pins were not cut (exit {code}), see {log}")
    say(f"top: {lines[0]}")
    return path


def bump_file():
    """Sign-off's feed points as lines of net, layer, x and y"""
    try:
        with open(options.bumps, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no feed points in {options.bumps}: {error}")
    path = os.path.join(options.out, "bumps.txt")
    with open(path, "w") as stream:
        for net in ("VDD", "VSS"):
            points = sources.get(net, [])
            if not points:
                fail(f"no {net} feed points in {options.bumps}")
            for point in points:
                if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(value, (int, float)) for value in point[1:]):
                    fail(f"unreadable {net} feed point {point} in {options.bumps}")
                stream.write(f"{net} {point[0]} {point[1]} {point[2]}\n")
    say(f"top: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points from {options.bumps}")
    return path


def main():
    os.makedirs(options.out, exist_ok=True)
    for path in (options.slice, options.top, options.slice_spef, options.top_spef):
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    bumps = bump_file() if options.top else None

    # Solve the slice, whose shift power then loads the top at each of its six instances
    slice_failures, slice_power = level("slice", options.slice, options.slice_spef, options.slice_limit,
                                        {"IR_MACRO_MW": options.sram_mw})
    say(f"slice: {slice_power:.3f} mW in shift, each of six instances")
    if options.top:
        top_failures, _ = level("top", cut_pins(options.top), options.top_spef, options.top_limit,
                                {"IR_MACRO_MW": f"cfw_slice {slice_power}", "IR_BUMPS": bumps,
                                 "IR_BUMP_SIZE": str(options.bump_size)})
    else:
        say("FAIL top not analysed, no database given")
        top_failures = ["top not analysed"]

    failures = slice_failures + top_failures
    if failures:
        fail(f"{len(failures)} items at the two levels")
    say("pass, both levels within their limits")


main()
