#!/usr/bin/env python3
# Table of the timing exceptions of both levels

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "capture", "mbist", "shift", "flow"]
FIELDS = ["level", "mode", "file", "line", "command", "checks", "selected", "changed", "kinds", "clocks", "ends",
          "written", "reason"]

parser = argparse.ArgumentParser(description="Count the endpoints whose checks each timing exception removes or changes, "
                                 "one sta session for each level and mode, and write the table as reStructuredText")
parser.add_argument("--slice-odb", required=True, help="database of the slice")
parser.add_argument("--top-odb", help="database of the top, which is left out when not given")
parser.add_argument("--slice-liberty", help="the slice's slow Liberty view, which the top needs")
parser.add_argument("--levels", nargs="+", default=["cfw_slice", "cfw_top"], choices=["cfw_slice", "cfw_top"])
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                    help="constraints of one mode in place of the level's own")
parser.add_argument("--run", required=True, help="name of the run, which the table gives")
parser.add_argument("--table", help="reStructuredText to write")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/exceptions"))
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, each on one thread")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
options = parser.parse_args()
options.out = os.path.abspath(options.out)
printing = threading.Lock()


def say(text):
    with printing:
        print(f"exceptions: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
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


def synchronizers():
    """Instance names of the two synchronizer modules in the RTL"""
    names = set()
    for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        with open(os.path.join(ROOT, "rtl", name)) as stream:
            names.update(re.findall(r"^\s*cfw_(?:reset_)?sync\b(?:\s*#\s*\([^;]*?\))?\s+(u_\w+)\s*\(", stream.read(), re.M))
    if not names:
        fail("no synchronizer instance found in the RTL")
    return sorted(names)


def session(level, mode, files, sync_names, overrides):
    """One sta session; its rows, or a failure"""
    label = f"{level}_{mode}"
    log = os.path.join(options.out, f"{label}.log")
    rows = os.path.join(options.out, f"{label}.tsv")
    if os.path.exists(rows):
        os.remove(rows)
    sdc = overrides.get(mode, os.path.join(ROOT, f"sdc/{level}_{'flow' if mode == 'flow' else mode}.sdc"))
    environment = dict(os.environ, PROJECT_DIR=ROOT, EXCEPTION_LEVEL=level, EXCEPTION_MODE=mode,
                       EXCEPTION_LIBERTY=" ".join(files), EXCEPTION_SDC=os.path.abspath(sdc), EXCEPTION_OUT=rows,
                       EXCEPTION_SYNCHRONIZERS=" ".join(sync_names),
                       EXCEPTION_ODB=os.path.abspath(options.slice_odb if level == "cfw_slice" else options.top_odb),
                       EXCEPTION_REPAIR=os.path.join(ROOT, "flow/cts_repair.tcl") if mode == "flow" else "")
    say(f"{level} {mode}: started, log {log}")
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                   os.path.join(ROOT, "scripts/exception_table.tcl")],
                                  stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=options.timeout,
                                  cwd=options.out).returncode
        except subprocess.TimeoutExpired:
            return f"FAIL {level} {mode}, timed out after {options.timeout} s", []
        except OSError as error:
            return f"FAIL {level} {mode}, openroad did not start: {error}", []
    with open(log) as stream:
        text = stream.read()
    lines = re.findall(r"^exceptions: ((?:pass|FAIL) .*)$", text, re.M)
    if not lines:
        return f"FAIL {level} {mode}, the session ended (exit {code}) without a result, see {log}", []
    if lines[-1].startswith("FAIL") or code != 0:
        return (lines[-1] if lines[-1].startswith("FAIL") else f"FAIL {level} {mode}, exit {code}"), []
    found = re.search(r"^exceptions: (\d+) exceptions recorded$", text, re.M)
    if not found or not os.path.exists(rows):
        return f"FAIL {level} {mode}, the session wrote no rows", []
    with open(rows) as stream:
        table = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if len(table) != int(found.group(1)) or any(len(row) != len(FIELDS) for row in table):
        return f"FAIL {level} {mode}, {len(table)} readable rows for {found.group(1)} exceptions in {rows}", []
    result = [dict(zip(FIELDS, row)) for row in table]
    for row in result:
        if not row["selected"].isdigit() or not row["changed"].isdigit():
            return f"FAIL {level} {mode}, unreadable count at {row['file']}:{row['line']}", []
    return lines[-1], result


# Checks that back the exceptions within one clock. Each rule gives a level, its modes and a pattern of
# the command as written, and the first rule that matches a mode names the check or the reason that
# the exception stays open.
PROTOCOL = "open: the tester holds it through scan shift and capture, and no check drives that protocol here"
SHIFT_MISS = "not backed: make scan-proof-shift fails on the slice, where 1,162 of 36,022 scan pins have no setup " \
             "check in shift (run exceptions-02)"
BACKING = [
    (r"^set_case_analysis 0 \[get_ports (test_mode|scan_en)\]", "*", {"func", "mbist", "flow"}, "backed: make bench-modes"),
    (r"^set_case_analysis 1 \[get_ports bist_run\]", "cfw_slice", {"mbist"}, "backed: make bench-modes"),
    (r"^set_case_analysis 1 \[get_ports test_mode\]", "*", {"shift"},
     PROTOCOL + "; what it removes fails make scan-proof-shift"),
    (r"^set_case_analysis", "*", {"capture"}, PROTOCOL),
    (r"^set_false_path -setup -to \[get_ports scan_out\*\]", "cfw_slice", {"func", "capture", "mbist", "flow"},
     "backed: make scan-proof"),
    (r"^set_false_path -setup -to \[get_ports scan_out\*\]", "cfw_top", {"func", "capture", "mbist", "flow"},
     "backed: make scan-proof"),
    (r"set_false_path -setup -from \[get_clocks \w+\] -to \$(scan_data|core_scan_inputs)", "cfw_top",
     {"func", "mbist", "flow"}, "backed: make bench-modes and make scan-proof"),
    (r"set_false_path -setup -from \[get_clocks \w+\] -to \$(scan_data|core_scan_inputs)", "cfw_top", {"capture"},
     PROTOCOL),
    (r"^set_false_path -setup -to \$scan_inputs", "cfw_slice", {"flow"}, SHIFT_MISS),
    (r"^set_false_path -setup -to \$scan_inputs", "cfw_top", {"flow"},
     "backed at the top: make scan-proof-shift times every scan pin of the top in shift; the slices' own scan pins "
     "are the slice's miss"),
    (r"^set_false_path -setup -from \[get_ports \{test_mode scan_en\}\]", "cfw_top", {"flow"},
     "backed: make bench-modes holds both at 0 in every run, and make scan-proof-shift times scan_en in shift"),
]


def backing(row):
    """The check that backs one level and mode of an exception within one clock"""
    for pattern, level, modes, verdict in BACKING:
        if re.search(pattern, row["written"]) and level in ("*", row["level"]) and row["mode"] in modes:
            return verdict
    return "open: within one clock, no proof or bench assertion"


def state(rows):
    """What holds an exception: a synchronizer crossing, a bound on an input, nothing changed, or the
    check that backs it within one clock"""
    if all(row["changed"] == "0" for row in rows):
        return "no check changed"
    pairs = set()
    for row in rows:
        pairs.update(re.findall(r"(\S+) to (\S+) \(\d+\)", row["clocks"]))
    if any(start == end and start != "none" for start, end in pairs):
        verdicts = {}
        for row in rows:
            verdicts.setdefault(backing(row), []).append(row["mode"])
        if len(verdicts) == 1:
            return next(iter(verdicts))
        return "; ".join(f"{verdict} ({', '.join(modes)})" for verdict, modes in verdicts.items())
    if all(start == "none" for start, end in pairs):
        kinds = set(re.findall(r"\d+ (\w+)", " ".join(row["kinds"] for row in rows)))
        if kinds != {"added"}:
            return "input without a clock"
        if rows[0]["command"] == "set_case_analysis":
            return "adds bounds on an input without a clock only"
        return "bound on an input without a clock"
    return "crossing"


def number(value):
    return f"{int(value):,}"


def count(rows):
    """Endpoints changed in each mode, given once when the modes agree"""
    def text(row):
        if row["selected"] == "0":
            return "selects no path"
        if row["changed"] == "0":
            return f"0 of {number(row['selected'])} selected"
        return ", ".join(f"{number(found[0])} {found[1]}" for found in re.findall(r"(\d+) (\w+)", row["kinds"]))
    modes = {}
    for row in rows:
        modes.setdefault(text(row), []).append(row["mode"])
    if len(modes) == 1:
        return next(iter(modes))
    return "; ".join(f"{text} ({', '.join(names)})" for text, names in modes.items())


def cell(text):
    return text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")


def write_table(rows, levels, stamp):
    """Rows grouped by level, command and reason, in the order of the constraint files"""
    groups = {}
    context = {}
    for row in rows:
        # Keep a comment that refers to the one above apart from the same words under another
        if not row["reason"].startswith("As above"):
            context[(row["mode"], row["file"])] = row["reason"]
        key = (row["level"], row["written"], row["reason"], context.get((row["mode"], row["file"]), ""))
        groups.setdefault(key, []).append(row)
    lines = [f".. Generated by scripts/exception_table.py (make exception-table) in run {options.run}; do not edit.",
             f".. {stamp}", ""]
    crossings = []
    for level in levels:
        lines += [f".. list-table:: Timing exceptions of ``{level}``, run {options.run}", "   :header-rows: 1",
                  "   :widths: 10 26 14 16 12 22", "",
                  "   * - Modes", "     - Command", "     - Endpoints changed", "     - Clocks of the changed paths",
                  "     - State", "     - Reason"]
        for (group_level, written, reason, _), members in groups.items():
            if group_level != level:
                continue
            members.sort(key=lambda row: MODES.index(row["mode"]))
            source = f"{os.path.basename(members[0]['file'])}:{members[0]['line']}"
            pairs = []
            for row in members:
                for pair in re.findall(r"(\S+ to \S+) \(\d+\)", row["clocks"]):
                    if pair not in pairs:
                        pairs.append(pair)
            verdict = state(members)
            lines += [f"   * - {', '.join(row['mode'] for row in members)}",
                      f"     - ``{written}`` ({source})",
                      f"     - {count(members)}",
                      f"     - {', '.join(pairs) if pairs else 'none'}",
                      f"     - {verdict}",
                      f"     - {cell(reason)}"]
            if verdict in ("crossing", "input without a clock", "bound on an input without a clock") \
                    and members[0]["command"] != "set_case_analysis":
                ends = {}
                for row in members:
                    names = [found.strip() for found in re.findall(r"([^,]+?) \(\d+\)(?:, |$)", row["ends"])]
                    ends.setdefault(tuple(sorted(names)), (names, []))[1].append(row["mode"])
                for names, modes in ends.values():
                    crossings.append((level, modes, written, source, names))
        lines.append("")
    if crossings:
        lines += [f".. list-table:: Endpoints of the crossings and of the bounded inputs, run {options.run}",
                  "   :header-rows: 1", "   :widths: 10 10 28 26 26", "",
                  "   * - Level", "     - Modes", "     - Command", "     - Endpoints in synchronizers",
                  "     - Other endpoints"]
        for level, modes, written, source, ends in crossings:
            cells = [end.removeprefix("synchronizer ") for end in ends if end.startswith("synchronizer ")]
            others = [f"``{end}``" if end != "scan" else "scan inputs" for end in ends if not end.startswith("synchronizer ")]
            if len(others) > 6:
                others = others[:4] + [f"and {len(others) - 4} more registers or gates"]
            lines += [f"   * - ``{level}``", f"     - {', '.join(modes)}", f"     - ``{written}`` ({source})",
                      f"     - {', '.join(f'``{name}``' for name in cells) if cells else 'none'}",
                      f"     - {', '.join(others) if others else 'none'}"]
        lines.append("")
    with open(options.table, "w") as stream:
        stream.write("\n".join(lines))
    say(f"table written to {options.table}")


def main():
    os.makedirs(options.out, exist_ok=True)
    overrides = {}
    for entry in options.sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not os.path.isfile(path):
            fail(f"--sdc {entry}: no such mode or file")
        overrides[mode] = path
    if "cfw_top" in options.levels:
        for name, path in (("--top-odb", options.top_odb), ("--slice-liberty", options.slice_liberty)):
            if not path or not os.path.isfile(path):
                fail(f"{name} {path or 'not given'} is missing")
    if not os.path.isfile(options.slice_odb):
        fail(f"--slice-odb {options.slice_odb} is missing")
    files = liberty()
    sync_names = synchronizers()
    say(f"synchronizers of the RTL: {' '.join(sync_names)}")
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for level in options.levels:
            level_files = files + ([os.path.abspath(options.slice_liberty)] if level == "cfw_top" else [])
            for mode in options.modes:
                jobs.append(((level, mode), pool.submit(session, level, mode, level_files, sync_names, overrides)))
    failures = []
    rows = []
    for (level, mode), job in jobs:
        line, result = job.result()
        say(line)
        if line.startswith("FAIL"):
            failures.append(line)
        rows += result

    # An exception must select some path in at least one mode that reads it
    selected = {}
    for row in rows:
        key = (row["level"], os.path.basename(row["file"]), row["line"])
        selected[key] = selected.get(key, 0) + int(row["selected"])
    for (level, source, line), total in selected.items():
        if total == 0:
            failures.append(f"{level}: {source}:{line} matches nothing in any mode")
            say(f"FAIL {level}: {source}:{line} matches nothing in any mode")
    if failures:
        fail(f"{len(failures)} of {len(jobs)} sessions or exceptions failed")

    with open(os.path.join(options.out, "exceptions.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    for level in options.levels:
        changed = sum(int(row["changed"]) for row in rows if row["level"] == level)
        say(f"{level}: {sum(1 for row in rows if row['level'] == level)} exceptions over its modes, "
            f"{changed} endpoint changes in all")
    if options.table:
        databases = ", ".join(f"{level} {os.path.basename(options.slice_odb if level == 'cfw_slice' else options.top_odb)}"
                              for level in options.levels)
        write_table(rows, options.levels, f"Databases: {databases}; slow corner Liberty, no parasitics.")
    say(f"pass {len(jobs)} sessions")


main()
