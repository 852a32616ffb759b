#!/usr/bin/env python3
# Faulty netlists for the netlist checks

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault that a netlist check must find")
parser.add_argument("fault", choices=["scan-skip", "scan-stuck", "reset-hold"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5, help="scan chain of the scan faults")
parser.add_argument("--port", default="local_ul_tready", help="output whose register loses its reset")
options = parser.parse_args()

with open(options.netlist) as text:
    source = text.read()

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net(name):
    return name.strip()


instances = []
for match in INSTANCE.finditer(source):
    pins = {pin: net(connection) for pin, connection in PIN.findall(match.group(3))}
    instances.append((match, pins))


def loads(name):
    return [(match, pins, pin) for match, pins in instances for pin, connection in pins.items() if connection == name]


def driver(name):
    for match, pins in instances:
        for pin in ("Y", "QN", "Q"):
            if pins.get(pin) == name:
                return match, pins
    return None, None


def replace_pin(match, pin, old, new):
    """The netlist with one pin of one instance connected to another net"""
    block = match.group(0)
    changed, count = re.subn(r"\." + pin + r"\(" + re.escape(old) + r"\s*\)", lambda _: f".{pin}({new} )", block)
    if count != 1:
        sys.exit(f"netlist_fault: cannot rewire {pin} of {match.group(2).strip()}")
    return source[:match.start()] + changed + source[match.end():]


def chain_start():
    """The first scan flop of a chain and the net on its SI"""
    name = f"scan_in[{options.chain}]"
    frontier = [name]
    for _ in range(20):
        following = []
        for current in frontier:
            for match, pins, pin in loads(current):
                if match.group(1).startswith("SDF") and pin == "SI":
                    return match, pins
                if "Y" in pins and pin == "A":
                    following.append(pins["Y"])
        frontier = following
    sys.exit(f"netlist_fault: no scan flop found behind {name}")


if options.fault in ("scan-skip", "scan-stuck"):
    first, first_pins = chain_start()
    following = [(match, pins) for match, pins, pin in loads(first_pins["QN"])
                 if pin == "SI" and match.group(1).startswith("SDF")]
    if len(following) != 1:
        sys.exit("netlist_fault: the chain's first flop does not feed exactly one SI")
    second, second_pins = following[0]
    if options.fault == "scan-skip":
        # Take the first flop out of the chain by feeding its SI net to the second flop
        result = replace_pin(second, "SI", second_pins["SI"], first_pins["SI"])
        change = f"SI of {second.group(2).strip()} from {first_pins['SI']}, skipping {first.group(2).strip()}"
    else:
        result = replace_pin(second, "SI", second_pins["SI"], "1'b0")
        change = f"SI of {second.group(2).strip()} tied low"
else:
    # Follow the output back through buffers to its register, and feed the register its own QN
    current = options.port
    for _ in range(20):
        match, pins = driver(current)
        if match is None:
            sys.exit(f"netlist_fault: nothing drives {current}")
        if "QN" in pins or "Q" in pins:
            break
        current = pins.get("A")
    output = pins.get("QN", pins.get("Q"))
    result = replace_pin(match, "D", pins["D"], output)
    change = f"D of {match.group(2).strip()} behind {options.port} fed from its own QN, so that no reset reaches it"

with open(options.output, "w") as text:
    text.write(result)
print(f"netlist_fault: {options.fault}: {change}")
