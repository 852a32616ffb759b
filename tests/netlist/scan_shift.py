#!/usr/bin/env python3
# Scan shift simulation of the slice and the chip

import argparse
import os
import re

import netlist_sim

check = netlist_sim.Check("scan_shift")
parser = argparse.ArgumentParser(description="Shift a pattern through the 16 scan chains of gate-level netlists")
parser.add_argument("--slice", required=True, help="slice netlist")
parser.add_argument("--top", help="top netlist, to shift the chip as well")
parser.add_argument("--slice-chains", required=True, help="chain check log of the slice, whose lengths the slice's chains must have")
parser.add_argument("--top-chains", help="chain check log of the top, which with the slice's gives the chip's lengths")
parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build/netlist/scan_shift"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for each build and each run")
options = parser.parse_args()


def scan_flops(netlist):
    with open(netlist) as text:
        return len(re.findall(r"^ SDF[HL]x\d_ASAP7_75t_", text.read(), re.M))


def segment_lengths(log):
    """Flops of each segment, as the chain check reports them"""
    with open(check.file(log)) as text:
        lengths = {int(chain): int(flops) for chain, flops in
                   re.findall(r"^chains: chain\s+(\d+),\s+(\d+) flops", text.read(), re.M)}
    if len(lengths) != 16:
        check.fail(f"{log} reports {len(lengths)} chains, not 16")
    return lengths


def shift(level, netlists, search, spread, expected):
    folder = os.path.join(options.out, level)
    files, kit = netlist_sim.prepare(check, netlists, folder, "behaviour")
    bench = check.file(os.path.join(os.path.dirname(__file__), "scan_shift_tb.v"))
    check.say(f"{level}: building, chains searched up to {search} flops")
    binary = netlist_sim.verilator_build(check, "scan_shift_tb", [bench] + files, kit, folder,
                                         {"CHIP": int(level == "chip"), "MAX_LENGTH": search, "SPREAD": spread},
                                         options.timeout)

    log = check.command([binary], os.path.join(folder, "run.log"), options.timeout,
                        echo=re.compile(r"chain \d+ |SCAN|FAIL"))
    if "SCAN PASS" not in log and "SCAN FAIL" not in log:
        check.fail(f"{level}: the simulation ended without a verdict")
    measured = {int(chain): int(flops) for chain, flops in re.findall(r"chain (\d+) length (\d+)", log)}
    problems = len(re.findall(r"^scan_shift_tb: (chain \d+ )?FAIL", log, re.M))
    for chain, flops in sorted(expected.items()):
        if chain in measured and measured[chain] != flops:
            check.say(f"{level}: chain {chain} shifts through {measured[chain]} flops, the chain check counts {flops}")
            problems += 1
    if problems:
        check.fail(f"{level}: {problems} problems, see {os.path.join(folder, 'run.log')}")
    check.say(f"{level}: all 16 chains shift, {min(measured.values())} to {max(measured.values())} flops")


def main():
    if options.top and not options.top_chains:
        check.fail("the chip needs the top's chain check log (--top-chains)")
    slice_netlist = check.file(options.slice)
    slice_expected = segment_lengths(options.slice_chains)
    average = scan_flops(slice_netlist) / 16
    shift("slice", [slice_netlist], int(average * 1.5) + 64, 1, slice_expected)

    if options.top:
        top_netlist = check.file(options.top)
        top_expected = segment_lengths(options.top_chains)
        chip_expected = {chain: top_expected[chain] + 6 * slice_expected[chain] for chain in range(16)}
        average = (scan_flops(top_netlist) + 6 * scan_flops(slice_netlist)) / 16
        # Each of the seven levels on a chain may add one flop to the spread
        shift("chip", [top_netlist, slice_netlist], int(average * 1.5) + 64, 7, chip_expected)


check.run(main)
