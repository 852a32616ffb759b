#!/usr/bin/env python3
# TAP and March C- BIST through the TAP, on the chip's netlists

import argparse
import os
import re

import netlist_sim

check = netlist_sim.Check("tap_bist")
parser = argparse.ArgumentParser(description="Run BIST on all 30 SRAMs through the TAP, with good SRAMs and with "
                                             "one stuck bit in each kind of SRAM")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--slice", required=True, help="slice netlist")
parser.add_argument("--stuck", action="append", metavar="SLICE:SRAM:ROW:BIT:VALUE",
                    help="stuck bit of one run, SRAM 0 to 3 a queue bank and 4 the descriptor SRAM; "
                         "repeat for more runs (default 2:1:77:41:0 and 4:4:100:57:1)")
parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build/netlist/tap_bist"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for the build and for each run")
options = parser.parse_args()
check.folder = options.out

# Rows and bits of each kind of SRAM, as the models in sim/ have them
KINDS = {"queue bank": ("fakeram_256x128", 256, 128), "descriptor SRAM": ("fakeram7_128x64", 128, 64)}


def kind(sram):
    return "descriptor SRAM" if sram == 4 else "queue bank"


def name(slice_index, sram):
    return f"slice {slice_index} descriptor SRAM" if sram == 4 else f"slice {slice_index} queue bank {sram}"


def parse_stuck(text):
    fields = text.split(":")
    if len(fields) != 5 or not all(field.isdigit() for field in fields):
        check.fail(f"--stuck {text} is not SLICE:SRAM:ROW:BIT:VALUE")
    slice_index, sram, row, bit, value = (int(field) for field in fields)
    if slice_index > 5 or sram > 4 or value > 1:
        check.fail(f"--stuck {text}: slice 0 to 5, SRAM 0 to 4, value 0 or 1")
    _, rows, bits = KINDS[kind(sram)]
    if row >= rows or bit >= bits:
        check.fail(f"--stuck {text}: a {kind(sram)} has {rows} rows of {bits} bits")
    return slice_index, sram, row, bit, value


def simulate(binary, run, plusargs):
    log = check.command([binary] + plusargs, os.path.join(options.out, f"{run}.log"), options.timeout,
                        echo=re.compile(r"tap_bist_tb: (BIST|done|TAP|FAIL|fail bits)|stuck at"))
    if "TAP PASS" not in log and "TAP FAIL" not in log:
        check.fail(f"{run}: the simulation ended without a verdict")
    return log


def reported(log, run):
    """SRAMs whose fail bit the MBIST status shows, as (slice, SRAM) pairs"""
    status = re.findall(r"^tap_bist_tb: fail bits ([0-9a-f]+)$", log, re.M)
    if len(status) != 1:
        check.fail(f"{run}: {len(status)} fail bit readings, not one")
    bits = int(status[0], 16)
    failing = {(bit // 5, bit % 5) for bit in range(30) if bits >> bit & 1}
    named = set()
    for slice_index, bank, bit in re.findall(
            r"^tap_bist_tb: BIST reports slice (\d) (?:queue bank (\d)|descriptor SRAM) failing \(bit (\d+)\)$",
            log, re.M):
        sram = int(bank) if bank else 4
        if 5 * int(slice_index) + sram != int(bit):
            check.fail(f"{run}: the bench names bit {bit} as {name(int(slice_index), sram)}")
        named.add((int(slice_index), sram))
    if named != failing or bits >> 30:
        check.fail(f"{run}: fail bits {status[0]} and the SRAMs named disagree")
    return failing


def main():
    faults = [parse_stuck(text) for text in (options.stuck or ["2:1:77:41:0", "4:4:100:57:1"])]
    missing = set(KINDS) - {kind(fault[1]) for fault in faults}
    if missing:
        check.fail(f"no stuck bit is planted in a {', '.join(sorted(missing))}")

    top = check.input("top netlist", options.top)
    slice_netlist = check.input("slice netlist", options.slice)
    files, kit = netlist_sim.prepare(check, [top, slice_netlist], options.out, "behaviour")
    bench = check.file(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tap_bist_tb.v"))
    binary = netlist_sim.verilator_build(check, "tap_bist_tb", [bench] + files, kit, options.out, {}, options.timeout)
    misses = []

    check.say("good SRAMs: BIST must pass on all 30")
    log = simulate(binary, "good", [])
    failing = reported(log, "good")
    if failing or "TAP PASS" not in log:
        misses.append(f"good SRAMs: {', '.join(name(*pair) for pair in sorted(failing)) or 'TAP FAIL'}")
    else:
        check.result("good SRAMs: BIST passes all 30 SRAMs through the TAP")

    # Plant each stuck bit in a run of its own
    for number, (slice_index, sram, row, bit, value) in enumerate(faults, 1):
        run = f"stuck{number}"
        target = name(slice_index, sram)
        sram_path = f"g_bank[{sram}]" if sram < 4 else "u_desc_sram"
        check.say(f"{run}: {target} row {row} bit {bit} stuck at {value}, BIST must report that SRAM alone")
        log = simulate(binary, run, [f"+sram_stuck_path=u_slice{slice_index}.{sram_path}", f"+sram_stuck_row={row}",
                                     f"+sram_stuck_bit={bit}", f"+sram_stuck_value={value}",
                                     f"+bist_fail={1 << (5 * slice_index + sram):08x}"])
        planted = re.findall(r"^(\S+): row (\d+) bit (\d+) stuck at (\d)$", log, re.M)
        if len(planted) != 1 or f"u_slice{slice_index}.{sram_path}" not in planted[0][0] \
                or tuple(int(field) for field in planted[0][1:]) != (row, bit, value):
            check.fail(f"{run}: the stuck bit went into {len(planted)} SRAMs, not into {target} alone")
        failing = reported(log, run)
        if failing != {(slice_index, sram)}:
            shown = ", ".join(name(*pair) for pair in sorted(failing)) or "no SRAM"
            misses.append(f"{run}: stuck bit in {target}, BIST reports {shown}")
        elif "TAP PASS" not in log:
            misses.append(f"{run}: TAP FAIL, see {os.path.join(options.out, run + '.log')}")
        else:
            check.result(f"{run}: stuck bit in {target} ({KINDS[kind(sram)][0]}, row {row} bit {bit} at {value}), "
                         f"BIST reports {target} alone")

    for miss in misses:
        check.result(f"miss: {miss}")
    if misses:
        check.fail(f"{len(misses)} of {len(faults) + 1} runs missed")


check.run(main)
