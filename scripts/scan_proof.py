#!/usr/bin/env python3
# Scan structure and shift timing of a level

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Prove from a level's database and the slow Liberty that scan_en alone "
                                 "drives every shift enable, that no scan flop reads SI while SE is 0, and that the "
                                 "scan ports and lockups reach only scan pins; with --shift, check that the shift "
                                 "constraints time the setup of every scan data and enable pin")
parser.add_argument("--odb", required=True, help="placed or routed database of the level")
parser.add_argument("--level", required=True, choices=["cfw_slice", "cfw_top"])
parser.add_argument("--shift", action="store_true", help="check setup in shift in place of the structure")
parser.add_argument("--sdc", help="shift constraints, by default the level's own")
parser.add_argument("--extra-liberty", nargs="*", default=[], help="more slow Liberty, such as the slice's view at the top")
parser.add_argument("--liberty-override", nargs="*", default=[],
                    help="Liberty files that replace the flow's files of the same name")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan_proof"))
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the openroad session")
options = parser.parse_args()
NAME = "scan-proof-shift" if options.shift else "scan-proof"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {options.level}: {text}")
    sys.exit(1)


def liberty():
    """The platform's slow Liberty and the SRAMs', as the flow reads them"""
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    scratch = os.path.join(options.out, "orfs")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(flow, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/cfw_slice/config.mk", f"WORK_HOME={scratch}", f"RESULTS_DIR={scratch}/results",
               f"LOG_DIR={scratch}/logs", f"REPORTS_DIR={scratch}/reports", f"OBJECTS_DIR={scratch}/objects",
               "print-SLOW_LIB_FILES"]
    try:
        text = subprocess.run(command, capture_output=True, text=True, timeout=300, check=True).stdout
    except (subprocess.SubprocessError, OSError) as error:
        fail(f"the flow's Liberty list cannot be read: {error}")
    found = re.search(r"^SLOW_LIB_FILES: (.*)$", text, re.M)
    if not found or not found.group(1).split():
        fail("the flow gives no SLOW_LIB_FILES")
    return found.group(1).split()


def session(script, environment, log):
    """One openroad session into a log; returns its text"""
    began = time.time()
    say(f"running {os.path.basename(script)} on {options.odb}, log {log}")
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout,
                                  env=dict(os.environ, **environment), cwd=options.out).returncode
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out after {options.timeout} s, see {log}")
        except OSError as error:
            fail(f"openroad did not start: {error}")
    with open(log) as stream:
        text = stream.read()
    say(f"openroad ended with exit code {code} after {time.time() - began:.0f} s")
    return text, code


def cells(files, names):
    """The text of each named cell in the Liberty files"""
    found = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            if match.group(1) in names and match.group(1) not in found:
                following = text.find("\n  cell", match.end())
                found[match.group(1)] = text[match.start():following if following > 0 else len(text)]
    return found


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def pin_block(text, pin):
    start = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)", text)
    if not start:
        return ""
    following = re.search(r"\bpin\s*\(", text[start.end():])
    return text[start.end():start.end() + following.start()] if following else text[start.end():]


def check_flop(name, text):
    """A scan flop's next state must ignore SI while SE is 0 and follow it while SE is 1"""
    found = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*next_state\s*:\s*\"([^\"]+)\"", text)
    if not found:
        return f"{name} has no ff next_state"
    expression = found.group(1)
    if set(re.findall(r"[A-Za-z_]\w*", expression)) - {"D", "SE", "SI"}:
        return f"{name} next_state \"{expression}\" names other pins"
    for enable in (0, 1):
        table = {(data, scan): evaluate(expression, {"D": data, "SE": enable, "SI": scan})
                 for data, scan in itertools.product((0, 1), repeat=2)}
        reads_data = any(table[(0, scan)] != table[(1, scan)] for scan in (0, 1))
        reads_scan = any(table[(data, 0)] != table[(data, 1)] for data in (0, 1))
        if enable == 0 and (reads_scan or not reads_data):
            return f"{name} next_state \"{expression}\" reads SI or ignores D while SE is 0"
        if enable == 1 and (reads_data or not reads_scan):
            return f"{name} next_state \"{expression}\" reads D or ignores SI while SE is 1"
    say(f"Liberty {name}: next_state \"{expression}\" reads D alone while SE is 0 and SI alone while SE is 1")
    return None


def check_gate(name, text):
    """A clock gate opens on ENA or SE, with SE its test pin"""
    if not re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", text):
        return f"{name} is no latch_posedge_precontrol clock gate"
    if not re.search(r"clock_gate_enable_pin\s*:\s*true", pin_block(text, "ENA")):
        return f"{name} ENA is not its enable pin"
    if not re.search(r"clock_gate_test_pin\s*:\s*true", pin_block(text, "SE")):
        return f"{name} SE is not its test pin"
    found = re.search(r"statetable\s*\(\s*\"CLK ENA SE\"\s*,\s*\"IQ\"\s*\)\s*\{\s*\\?\s*table\s*:\s*\"([^\"]+)\"", text)
    if not found:
        return f"{name} has no statetable of CLK ENA SE"
    rows = {}
    for row in found.group(1).replace("\\", "").split(","):
        fields = row.replace(":", " ").split()
        if len(fields) == 5:
            rows[tuple(fields[:3])] = fields[4]
    for enable, test in itertools.product("LH", repeat=2):
        expected = "H" if "H" in (enable, test) else "L"
        if rows.get(("L", enable, test)) != expected:
            return f"{name} latches {rows.get(('L', enable, test))} with ENA {enable} and SE {test} while CLK is low"
    say(f"Liberty {name}: SE is the test pin, and the latch takes ENA or SE while CLK is low")
    return None


def check_latch(name, text):
    """A lockup latch is open while its clock is low"""
    found = re.search(r"\blatch\s*\([^)]*\)\s*\{[^}]*data_in\s*:\s*\"(\w+)\"[^}]*enable\s*:\s*\"([^\"]+)\"", text)
    if not found or found.group(1) != "D" or found.group(2).replace(" ", "") != "!CLK":
        return f"{name} is no latch on D open while CLK is low"
    say(f"Liberty {name}: latch on D, open while CLK is low")
    return None


def structure(files):
    log = os.path.join(options.out, f"{options.level}.log")
    text, code = session(os.path.join(ROOT, "scripts/scan_proof.tcl"), {"SCAN_ODB": os.path.abspath(options.odb)}, log)
    for line in re.findall(r"^scan-proof: FAIL .*$", text, re.M):
        print(line, flush=True)
    verdict = re.findall(r"^scan-proof: (pass|FAIL): (.*)$", text, re.M)
    if not verdict:
        fail(f"the session ended (exit {code}) without a result, see {log}")
    masters = dict(re.findall(r"^scan-proof: master (\S+) (flop|gate|latch)$", text, re.M))
    if not masters:
        fail(f"the session named no scan cell, see {log}")

    # Read each scan cell's function from the Liberty that the flow times it with
    found = cells(files, set(masters))
    problems = []
    for name, kind in sorted(masters.items()):
        if name not in found:
            problems.append(f"{name} is in no Liberty file of the flow")
            continue
        problem = {"flop": check_flop, "gate": check_gate, "latch": check_latch}[kind](name, found[name])
        if problem:
            problems.append(problem)
    for problem in problems:
        say(f"FAIL {options.level}: {problem}")
    state, summary = verdict[-1]
    if state != "pass" or code != 0 or problems:
        fail(f"{summary}; {len(problems)} scan cells fail in Liberty")
    say(f"pass {options.level}: {summary}; {len(masters)} scan cells read in Liberty")


def shift(files):
    sdc = os.path.abspath(options.sdc or os.path.join(ROOT, f"sdc/{options.level}_shift.sdc"))
    if not os.path.isfile(sdc):
        fail(f"{sdc} is missing")
    log = os.path.join(options.out, f"{options.level}_shift.log")
    text, code = session(os.path.join(ROOT, "scripts/scan_proof_shift.tcl"),
                         {"SCAN_ODB": os.path.abspath(options.odb), "SCAN_SDC": sdc, "SCAN_LIBERTY": " ".join(files),
                          "PROJECT_DIR": ROOT}, log)
    lines = re.findall(r"^scan-proof-shift: .*$", text, re.M)
    untimed = [line for line in lines if line.startswith("scan-proof-shift: untimed ")]
    for line in lines:
        if line not in untimed:
            print(line, flush=True)
    for line in untimed[:20]:
        print(line, flush=True)
    if len(untimed) > 20:
        say(f"and {len(untimed) - 20} more untimed pins in {log}")
    if code != 0 or not re.search(r"^scan-proof-shift: pass", text, re.M):
        reasons = re.findall(r"^scan-proof-shift: FAIL (.*)$", text, re.M)
        fail(f"{reasons[-1] if reasons else f'the session ended (exit {code}) without a result'}, see {log}")
    say(f"pass {options.level}")


def main():
    os.makedirs(options.out, exist_ok=True)
    if not os.path.isfile(options.odb):
        fail(f"{options.odb} is missing")
    files = liberty() + options.extra_liberty
    for override in options.liberty_override:
        names = [os.path.basename(path) for path in files]
        if os.path.basename(override) not in names:
            fail(f"--liberty-override {override} replaces no Liberty file of the flow")
        files[names.index(os.path.basename(override))] = os.path.abspath(override)
        say(f"Liberty {os.path.basename(override)} read from {override}")
    for path in files:
        if not os.path.isfile(path):
            fail(f"Liberty {path} is missing")
    (shift if options.shift else structure)(files)


main()
