#!/usr/bin/env python3
# Four-state reset simulation of the top, on the RTL and on the netlists

import argparse
import os
import re
import subprocess

import netlist_sim

check = netlist_sim.Check("reset_x")
parser = argparse.ArgumentParser(description="Check that the top's controls are known once the resets have acted")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--slice", required=True, help="slice netlist")
parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build/netlist/reset_x"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for each build and each run")
options = parser.parse_args()
check.folder = options.out

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.v")


def simulate(view, files, libraries):
    folder = os.path.join(options.out, view)
    os.makedirs(folder, exist_ok=True)
    image = os.path.join(folder, "reset_x.vvp")
    arguments = [check.tool("iverilog"), "-g2005", "-s", "reset_x_tb", "-o", image, check.file(BENCH)] + files
    for library in libraries:
        arguments += ["-l", library]
    check.say(f"{view}: building with Icarus")
    check.command(arguments, os.path.join(folder, "build.log"), options.timeout)
    log = check.command([check.tool("vvp"), "-n", image], os.path.join(folder, "run.log"), options.timeout,
                        echo=re.compile(r"reset_x_tb: (resets|FAIL|RESET)"))
    if "RESET PASS" in log:
        check.result(f"{view}: {re.search(r'RESET PASS, (.*)', log).group(1)}")
        return 0
    if "RESET FAIL" not in log:
        check.fail(f"{view}: the simulation ended without a verdict, see {folder}/run.log")
    unknown = re.findall(r"^reset_x_tb: FAIL (.*)$", log, re.M)
    for line in unknown:
        check.result(f"{view}: {line}")
    return len(unknown)


def main():
    top = check.input("top netlist", options.top)
    slice_netlist = check.input("slice netlist", options.slice)
    version = subprocess.run([check.tool("iverilog"), "-V"], capture_output=True, text=True).stdout
    check.result(f"simulator {version.splitlines()[0] if version else 'iverilog, version unknown'}")
    netlist_files, kit = netlist_sim.prepare(check, [top, slice_netlist], os.path.join(options.out, "netlist"), "kit")
    rtl = netlist_sim.rtl_files(check, "cfw_top")
    models = [check.file(os.path.join(netlist_sim.ROOT, model))
              for model in netlist_sim.SRAM_MODELS + [netlist_sim.CLOCK_GATE_MODEL]]
    unknown = {"RTL": simulate("rtl", models + rtl, [])}
    unknown["netlist"] = simulate("netlist", netlist_files, kit)

    failed = [f"{view} has {count} unknown controls" for view, count in unknown.items() if count]
    if failed:
        check.fail(", ".join(failed))
    check.result("every control is known from the time the resets have acted, on the RTL and the netlist")


check.run(main)
