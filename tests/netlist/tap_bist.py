#!/usr/bin/env python3
# TAP and March C- BIST through the TAP, on the chip's netlists

import argparse
import os
import re

import netlist_sim

check = netlist_sim.Check("tap_bist")
parser = argparse.ArgumentParser(description="Run BIST on all 30 SRAMs through the TAP, with good SRAMs and with one stuck bit")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--slice", required=True, help="slice netlist")
parser.add_argument("--stuck-slice", type=int, default=2, choices=range(6))
parser.add_argument("--stuck-sram", type=int, default=1, choices=range(5), help="0 to 3: queue bank, 4: descriptor SRAM")
parser.add_argument("--stuck-row", type=int, default=77)
parser.add_argument("--stuck-bit", type=int, default=41)
parser.add_argument("--stuck-value", type=int, default=0, choices=(0, 1))
parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build/netlist/tap_bist"))
parser.add_argument("--timeout", type=int, default=2700, help="seconds for the build and for each run")
options = parser.parse_args()


def simulate(binary, name, plusargs):
    log = check.command([binary] + plusargs, os.path.join(options.out, f"{name}.log"), options.timeout,
                        echo=re.compile(r"tap_bist_tb: (BIST|done|TAP|FAIL)|stuck at"))
    if "TAP PASS" not in log and "TAP FAIL" not in log:
        check.fail(f"{name}: the simulation ended without a verdict")
    return log


def main():
    files, kit = netlist_sim.prepare(check, [options.top, options.slice], options.out, "behaviour")
    bench = check.file(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tap_bist_tb.v"))
    binary = netlist_sim.verilator_build(check, "tap_bist_tb", [bench] + files, kit, options.out, {}, options.timeout)

    check.say("good SRAMs: BIST must pass on all 30")
    log = simulate(binary, "good", [])
    if "TAP FAIL" in log:
        check.fail("BIST through the TAP fails with good SRAMs")

    # The flat netlist names each SRAM in one escaped identifier, which %m prints whole
    sram = f"g_bank[{options.stuck_sram}]" if options.stuck_sram < 4 else "u_desc_sram"
    path = f"u_slice{options.stuck_slice}.{sram}"
    bit = 5 * options.stuck_slice + options.stuck_sram
    check.say(f"stuck bit: {path} row {options.stuck_row} bit {options.stuck_bit} at {options.stuck_value}, "
              f"BIST must report fail bit {bit} alone")
    log = simulate(binary, "stuck", [f"+sram_stuck_path={path}", f"+sram_stuck_row={options.stuck_row}",
                                     f"+sram_stuck_bit={options.stuck_bit}", f"+sram_stuck_value={options.stuck_value}",
                                     f"+bist_fail={1 << bit:08x}"])
    faulty = re.findall(r"^(\S+): row \d+ bit \d+ stuck at", log, re.M)
    if len(faulty) != 1:
        check.fail(f"the stuck bit went into {len(faulty)} SRAMs, not one")
    if "TAP FAIL" in log:
        check.fail(f"BIST does not report exactly the SRAM with the stuck bit ({faulty[0]})")
    check.say(f"BIST found the stuck bit in {faulty[0]} and passed every other SRAM")


check.run(main)
