#!/usr/bin/env python3
# Scan shift and capture simulation of the chip

import argparse
import os
import re

import netlist_sim

check = netlist_sim.Check("scan_shift")
parser = argparse.ArgumentParser(description="Shift and capture through the 16 scan chains of gate-level netlists")
parser.add_argument("--slice", required=True, help="slice netlist")
parser.add_argument("--top", help="top netlist; with it the chip is checked, without it the slice alone")
parser.add_argument("--slice-chains", required=True, help="chain check log of the slice, whose lengths the slice's chains must have")
parser.add_argument("--top-chains", help="chain check log of the top, which with the slice's gives the chip's lengths")
parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build/netlist/scan_shift"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for the build and for the run")
options = parser.parse_args()
check.folder = options.out

# Windows the bench shifts, each as (stream, capture before it)
PLAN = [("random", None), ("ones", None), ("zeros", "reset"), ("ones", "reset"), ("random", "reset"),
        ("random", "functional"), ("random", "functional"), ("zeros", None)]
KINDS = {0: "zeros", 1: "ones", 2: "random"}
CAPTURES = {0: "functional", 1: "reset"}


def scan_flops(netlist):
    with open(netlist) as text:
        return len(re.findall(r"^ SDF[HL]x\d_ASAP7_75t_", text.read(), re.M))


def segment_lengths(log):
    """Flops of each segment, as the chain check reports them"""
    with open(log) as text:
        lengths = {int(chain): int(flops) for chain, flops in
                   re.findall(r"^chains: chain\s+(\d+),\s+(\d+) flops", text.read(), re.M)}
    if len(lengths) != 16:
        check.fail(f"{log} reports {len(lengths)} chains, not 16")
    return lengths


def read_record(path):
    """The windows of the record file: a list of (stream, capture before it, sent, seen)"""
    windows = []
    capture = None
    with open(check.file(path)) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "window" and int(fields[1]) == len(windows):
                windows.append((KINDS[int(fields[2])], capture, [], [], int(fields[3])))
                capture = None
            elif len(fields) == 2 and fields[0] == "capture" and capture is None:
                capture = CAPTURES[int(fields[1])]
            elif len(fields) == 3 and windows and fields[0] == str(len(windows[-1][2])) \
                    and all(re.fullmatch(r"[0-9a-f]{4}", field) for field in fields[1:]):
                windows[-1][2].append(int(fields[1], 16))
                windows[-1][3].append(int(fields[2], 16))
            else:
                check.fail(f"{path} line {number} is not understood: {line.strip()}")
    found = [(stream, before) for stream, before, _, _, _ in windows]
    if found != PLAN:
        check.fail(f"{path} holds the windows {found}, not {PLAN}")
    for index, (_, _, sent, seen, cycles) in enumerate(windows):
        if len(sent) != cycles:
            check.fail(f"{path}: window {index} has {len(sent)} of its {cycles} cycles")
    return [(stream, before, sent, seen) for stream, before, sent, seen, _ in windows]


def chain_bits(values, chain):
    return [(value >> chain) & 1 for value in values]


def segments(length, top_flops, slice_flops, chip):
    """(name, first flop, flops) of each segment of a chain, counted from scan_in"""
    if not chip:
        return [("slice", 0, length)]
    return [("top", 0, top_flops)] + [(f"u_slice{index}", top_flops + index * slice_flops, slice_flops)
                                      for index in range(6)]


def capture_checks(windows, lengths, expected_top, expected_slice, chip):
    """Judge the captures chain by chain; returns the number of problems"""
    problems = 0
    least = None
    repeated_total = 0
    proven_total = 0
    flops_total = 0
    for chain in range(16):
        length = lengths[chain]
        inversion = length % 2
        sent = [chain_bits(window[2], chain) for window in windows]
        seen = [chain_bits(window[3], chain) for window in windows]

        # Shifting itself must be exact: the new stream after the chain's length in every window,
        # and the whole previous load in the windows without a capture before them
        wrong = 0
        for index in range(1, len(windows)):
            if len(seen[index]) <= length:
                check.fail(f"window {index} is shorter than chain {chain}")
            wrong += sum(seen[index][cycle] != sent[index][cycle - length] ^ inversion
                         for cycle in range(length, len(seen[index])))
            if windows[index][1] is None:
                wrong += sum(seen[index][cycle] != sent[index - 1][len(sent[index - 1]) - length + cycle] ^ inversion
                             for cycle in range(length))
        if wrong:
            check.say(f"chain {chain}: {wrong} shifted bits differ from the stream sent")
            problems += 1

        # Flop j, counted from scan_in, holds stream bit j of the load, and the window after a
        # capture unloads it in its cycle length - 1 - j
        def loaded(index):
            return [sent[index - 1][len(sent[index - 1]) - 1 - flop] ^ inversion for flop in range(length)]

        def captured(index):
            return [seen[index][length - 1 - flop] for flop in range(length)]

        ones, zeros = loaded(2), loaded(3)
        if any(one == zero for one, zero in zip(ones, zeros)) or loaded(4) != ones or loaded(6) != loaded(5):
            check.fail(f"chain {chain}: the loads are not those of the plan")

        # A flop that holds its bit or takes its SI on the capture clock unloads the bit of a
        # constant load unchanged, and the bit of a random load unchanged where it equals the bit
        # ahead of it. A change there shows that the flop took its D input.
        random = loaded(5)
        proven = [captured(2)[flop] != ones[flop] or captured(3)[flop] != zeros[flop] or
                  (flop > 0 and random[flop] == random[flop - 1] and captured(5)[flop] != random[flop])
                  for flop in range(length)]
        counts = []
        for name, first, flops in segments(length, expected_top[chain], expected_slice[chain], chip):
            in_segment = sum(proven[first:first + flops])
            counts.append(in_segment)
            if in_segment == 0:
                check.say(f"chain {chain}: no flop of {name} ({flops} flops) is seen to capture")
                problems += 1

        repeated = sum(first != second for first, second in zip(captured(2), captured(4)))
        repeated += sum(first != second for first, second in zip(captured(5), captured(6)))
        if repeated:
            check.say(f"chain {chain}: {repeated} bits differ between two captures from the same load")
            problems += 1

        repeated_total += repeated
        proven_total += sum(proven)
        flops_total += length
        least = min(counts) if least is None else min(least, min(counts))
        check.say(f"chain {chain}: {sum(proven)} of {length} flops seen to capture, {min(counts)} to "
                  f"{max(counts)} a segment")

    check.result(f"capture: {proven_total} of {flops_total} flops ({100.0 * proven_total / flops_total:.1f}%) "
                 f"seen to capture, at least {least} in every segment")
    if repeated_total == 0:
        check.result("capture: the reset and the functional capture repeat bit for bit from the same load")
    else:
        check.result(f"capture: {repeated_total} bits differ between captures from the same load")
    return problems


def main():
    chip = options.top is not None
    if chip and not options.top_chains:
        check.fail("the chip needs the top's chain check log (--top-chains)")
    slice_netlist = check.input("slice netlist", options.slice)
    expected_slice = segment_lengths(check.input("slice chain log", options.slice_chains))
    netlists = [slice_netlist]
    if chip:
        top_netlist = check.input("top netlist", options.top)
        expected_top = segment_lengths(check.input("top chain log", options.top_chains))
        netlists = [top_netlist, slice_netlist]
        expected = {chain: expected_top[chain] + 6 * expected_slice[chain] for chain in range(16)}
        flops = scan_flops(top_netlist) + 6 * scan_flops(slice_netlist)
        # Each of the seven levels on a chain may add one flop to the spread
        spread = 7
    else:
        expected_top = {chain: 0 for chain in range(16)}
        expected = expected_slice
        flops = scan_flops(slice_netlist)
        spread = 1
    level = "chip" if chip else "slice"
    search = int(flops / 16 * 1.5) + 64

    files, kit = netlist_sim.prepare(check, netlists, options.out, "behaviour")
    bench = check.file(os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.v"))
    check.say(f"{level}: {flops} scan flops, building, chains searched up to {search} flops")
    binary = netlist_sim.verilator_build(check, "scan_shift_tb", [bench] + files, kit, options.out,
                                         {"CHIP": int(chip), "MAX_LENGTH": search, "SPREAD": spread},
                                         options.timeout)

    record = os.path.join(options.out, "record.txt")
    if os.path.exists(record):
        os.remove(record)
    log = check.command([binary, f"+record={record}"], os.path.join(options.out, "run.log"), options.timeout,
                        echo=re.compile(r"chain \d+ |SHIFT|FAIL|window|capture|DONE"))
    if "SHIFT PASS" not in log and "SHIFT FAIL" not in log or "scan_shift_tb: DONE" not in log:
        check.fail(f"{level}: the simulation ended without a verdict")

    # Shift: every chain at the chain check's length
    measured = {int(chain): int(count) for chain, count in re.findall(r"chain (\d+) length (\d+)", log)}
    problems = len(re.findall(r"^scan_shift_tb: (chain \d+ )?FAIL", log, re.M))
    for chain, count in sorted(expected.items()):
        if chain in measured and measured[chain] != count:
            check.say(f"chain {chain} shifts through {measured[chain]} flops, the chain check counts {count}")
            problems += 1
    if len(measured) != 16:
        check.fail(f"{level}: {16 - len(measured)} chains do not shift, see {os.path.join(options.out, 'run.log')}")
    check.result(f"{level} shift: 16 chains of {min(measured.values())} to {max(measured.values())} flops, "
                 f"core_clk, ring_clk and tck in phase at 10 ns")

    # Capture: read the windows back and judge them
    problems += capture_checks(read_record(record), measured, expected_top, expected_slice, chip)
    if problems:
        check.fail(f"{level}: {problems} problems, see {os.path.join(options.out, 'run.log')}")


check.run(main)
