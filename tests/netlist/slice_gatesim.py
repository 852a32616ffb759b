#!/usr/bin/env python3
# Slice testbench on the slice's netlists

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import time

import netlist_sim

check = netlist_sim.Check("slice_gatesim")
parser = argparse.ArgumentParser(description="Run the slice testbench on gate-level netlists of the slice, every run "
                                             "from three random starts and from all ones")
parser.add_argument("--netlist", action="append", required=True, metavar="NAME=PATH",
                    help="a slice netlist and its name in the results; repeat for each netlist")
parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build/netlist/slice_gatesim"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for each build")
parser.add_argument("--run-timeout", type=int, default=600, help="seconds for each run")
options = parser.parse_args()
check.folder = options.out

# Starts of sign-off's gate-level check: random state and memories from three seeds, and all ones
STARTS = [("seed1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
          ("seed2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
          ("seed3", ["+verilator+rand+reset+2", "+verilator+seed+3"]),
          ("ones", ["+verilator+rand+reset+1"])]
OPTIONS = ["--x-initial", "unique", "--x-assign", "unique"]
REPORT = re.compile(r"^- |^clock_probe: ")
PROBE = re.compile(r"^clock_probe: (\d+) rising edges, last at (\d+) ps, periods (\d+) to (\d+) ps, digest [0-9a-f]+$", re.M)
PROBE_FILE = "tests/netlist/clock_probe.sv"
FAILED = re.compile(r"BENCH FAIL|ERROR:|%Error|%Fatal|Assertion failed")


def design():
    path = check.input("design", os.path.join(netlist_sim.ROOT, "designs/cfw_slice.json"))
    with open(path) as text:
        description = json.load(text)
    bench = description["bench"]
    period = description["clocks"][0]
    if period["port"] != "core_clk" or not bench["plusargs"]:
        check.fail(f"{path} does not give the core clock first or lists no runs")
    return description, bench, repr(float(period["period_ns"]))


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def judge(log, code):
    """None for a run that passes, else the reason"""
    lines = [line for line in log.splitlines() if line.strip() and not REPORT.match(line)]
    failed = [line for line in lines if FAILED.search(line)]
    if code != 0:
        return f"exit code {code}" + (f", {failed[0].strip()}" if failed else "")
    if failed:
        return failed[0].strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return f"last line is not BENCH PASS: {lines[-1].strip() if lines else 'no output'}"
    return None


def simulate(binary, arguments, log):
    """One run into its log: (the log's text, exit code, seconds), with no text after a time-out"""
    began = time.time()
    with open(log, "w") as output:
        output.write(" ".join(arguments) + "\n")
        output.flush()
        try:
            code = subprocess.run([binary] + arguments, stdout=output, stderr=subprocess.STDOUT,
                                  cwd=netlist_sim.ROOT, timeout=options.run_timeout).returncode
        except subprocess.TimeoutExpired:
            return None, None, time.time() - began
    with open(log) as text:
        return text.read().split("\n", 1)[1], code, time.time() - began


def run_all(label, binary, runs, period, folder, clock=None):
    """Every run from every start; returns {(run, start): (verdict, log text, core clock periods)}. With
    clock, a run whose core clock periods differ from it fails."""
    jobs = []
    for plusargs in runs:
        for start, start_arguments in STARTS:
            arguments = ["+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"] + start_arguments
            log = os.path.join(folder, f"{run_name(plusargs)}.{start}.log")
            jobs.append((run_name(plusargs), start, arguments, log))

    def one(job):
        run, start, arguments, log = job
        text, code, seconds = simulate(binary, arguments, log)
        verdict = f"timed out after {options.run_timeout} s" if text is None else judge(text, code)
        probes = PROBE.findall(text or "")
        periods = (int(probes[0][2]), int(probes[0][3])) if len(probes) == 1 else None
        if verdict is None and periods is None:
            verdict = f"{len(probes)} clock_probe lines, not one"
        elif verdict is None and clock and periods != clock:
            verdict = f"core clock periods {periods[0]} to {periods[1]} ps, not {clock[0]} ps"
        check.say(f"{label} {run} from {start}: {'PASS' if verdict is None else 'FAIL ' + verdict} ({seconds:.1f} s)")
        return (run, start), (verdict, text, periods)

    with concurrent.futures.ThreadPoolExecutor(netlist_sim.threads()) as pool:
        return dict(pool.map(one, jobs))


def bench_files(bench):
    return [check.input(f"bench {name}", os.path.join(netlist_sim.ROOT, name)) for name in bench["files"]]


def bench_options(bench, period):
    return OPTIONS + ["--timescale", bench.get("timescale", "1ns/1ps"), f"-DCORE_PERIOD_NS={period}"]


def period_proof(description, bench, period, sources):
    """The RTL bench built with the constant period and without it must print the same lines in every run
    and start, and the constant build must refuse any other +period_ns"""
    rtl = [check.file(os.path.join(netlist_sim.ROOT, name)) for name in description["files"]]
    models = [check.file(os.path.join(netlist_sim.ROOT, name))
              for name in netlist_sim.SRAM_MODELS + [netlist_sim.CLOCK_GATE_MODEL]]
    files = models + rtl + sources
    results = {}
    for variant, extra in (("variable", OPTIONS + ["--timescale", bench.get("timescale", "1ns/1ps")]),
                           ("constant", bench_options(bench, period))):
        folder = os.path.join(options.out, f"rtl_{variant}")
        os.makedirs(folder, exist_ok=True)
        check.say(f"period: building the RTL bench with the {variant} core period")
        binary = netlist_sim.verilator_build(check, bench["top"], files, [], folder, {}, options.timeout, extra)
        results[variant] = (binary, run_all(f"rtl {variant}", binary, bench["plusargs"], period, folder))

    def lines(text):
        return [re.sub(r"; walltime .*", "", line) for line in text.splitlines() if not line.startswith("- Verilator: cpu")]

    for variant, (_, runs) in results.items():
        lost = [f"{run} from {start}" for (run, start), (_, text, _) in runs.items() if text is None]
        if lost:
            check.fail(f"period: RTL runs with the {variant} period timed out: {', '.join(lost)}")
    differ = [f"{run} from {start}" for (run, start), (_, text, _) in results["variable"][1].items()
              if lines(text) != lines(results["constant"][1][(run, start)][1])]
    if differ:
        check.fail(f"period: the constant core period changes what the RTL bench prints in {', '.join(differ)}")
    passed = sum(verdict is None for verdict, _, _ in results["constant"][1].values())
    check.result(f"period: with CORE_PERIOD_NS={period} the RTL bench prints the same lines as with "
                 f"+period_ns alone in all {len(results['constant'][1])} runs ({passed} pass)")

    # Refuse a plusarg that differs from the constant
    other = f"{float(period) + 0.000001:.6f}"
    log = os.path.join(options.out, "rtl_constant", "period_guard.log")
    text, code, _ = simulate(results["constant"][0], ["+verilator+seed+1", "+test=latency", f"+period_ns={other}"], log)
    if text is None or code == 0 or "differs from CORE_PERIOD_NS" not in text:
        check.fail(f"period: the constant build did not refuse +period_ns={other}, see {log}")
    check.result(f"period: the constant build refuses +period_ns={other}")

    # The clock that every gate-level run must show
    clocks = {periods for _, _, periods in results["variable"][1].values()}
    if len(clocks) != 1 or None in clocks or len(set(next(iter(clocks)))) != 1:
        check.fail(f"period: the RTL runs show core clock periods {sorted(clocks, key=str)}, not one steady period")
    clock = next(iter(clocks))
    check.result(f"period: core_clk steps {clock[0]} ps in every RTL run")
    return clock


def main():
    description, bench, period = design()
    netlists = []
    for entry in options.netlist:
        label, _, path = entry.partition("=")
        if not label or not path or not re.fullmatch(r"\w+", label):
            check.fail(f"--netlist {entry} is not NAME=PATH")
        netlists.append((label, check.input(f"netlist {label}", path)))
    check.result(f"runs: {', '.join(run_name(plusargs) for plusargs in bench['plusargs'])}")
    check.result("starts: " + ", ".join(f"{start} ({' '.join(arguments)})" for start, arguments in STARTS))
    check.result(f"core period: {period} ns, compiled as CORE_PERIOD_NS and given as +period_ns")

    sources = bench_files(bench)
    sources.append(check.input("clock probe", os.path.join(netlist_sim.ROOT, PROBE_FILE)))
    clock = period_proof(description, bench, period, sources)

    misses = []
    for label, path in netlists:
        folder = os.path.join(options.out, label)
        files, kit = netlist_sim.prepare(check, [path], folder, "behaviour")
        check.say(f"{label}: building the bench on {path}")
        binary = netlist_sim.verilator_build(check, bench["top"], files + sources, kit, folder, {},
                                             options.timeout, bench_options(bench, period))
        results = run_all(label, binary, bench["plusargs"], period, folder, clock)
        for plusargs in bench["plusargs"]:
            run = run_name(plusargs)
            verdicts = [(start, results[(run, start)][0]) for start, _ in STARTS]
            check.result(f"{label} {run}: " + ", ".join(f"{start} {'pass' if verdict is None else 'FAIL'}"
                                                        for start, verdict in verdicts))
            misses += [f"{label} {run} from {start}: {verdict}" for start, verdict in verdicts if verdict]
        passed = sum(verdict is None for verdict, _, _ in results.values())
        check.result(f"{label}: {passed} of {len(results)} runs pass")

    for miss in misses:
        check.result(f"miss: {miss}")
    if misses:
        check.fail(f"{len(misses)} of {len(netlists) * len(bench['plusargs']) * len(STARTS)} runs fail")


check.run(main)
