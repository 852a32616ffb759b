#!/usr/bin/env python3
# Faulty netlists for the netlist checks

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault that a netlist check must find")
parser.add_argument("fault", choices=["scan-skip", "scan-stuck", "capture-stuck", "reset-hold", "bist-swap"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5, help="scan chain of the scan faults")
parser.add_argument("--port", default="local_ul_tready", help="output whose register loses its reset")
parser.add_argument("--slice", type=int, default=2, help="slice instance whose BIST fail bits are swapped")
parser.add_argument("--srams", default="1,2", help="the two SRAMs of that slice whose fail bits are swapped")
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
elif options.fault == "capture-stuck":
    # Tie every load of the scan_en port high, so that the level shifts on the capture clock
    result, count = re.subn(r"\.(\w+)\(scan_en\s*\)", lambda match: f".{match.group(1)}(1'b1 )", source)
    if count == 0:
        sys.exit("netlist_fault: no cell pin on the scan_en port")
    change = f"{count} loads of scan_en tied high"
elif options.fault == "bist-swap":
    # Swap two bits of one slice's bist_fail bus where the top connects it
    first, second = (int(sram) for sram in options.srams.split(","))
    block = re.search(r"^ cfw_slice u_slice" + str(options.slice) + r" \(.*?\);\n", source, re.M | re.S)
    if block is None:
        sys.exit(f"netlist_fault: no instance u_slice{options.slice}")
    bus = re.search(r"\.bist_fail\(\{([^}]*)\}\)", block.group(0))
    if bus is None:
        sys.exit(f"netlist_fault: u_slice{options.slice} has no bist_fail bus")
    nets = [net.strip() for net in bus.group(1).split(",")]
    if len(nets) != 5:
        sys.exit(f"netlist_fault: bist_fail of u_slice{options.slice} has {len(nets)} bits, not 5")
    # The bus lists bit 4 first
    nets[4 - first], nets[4 - second] = nets[4 - second], nets[4 - first]
    changed = block.group(0)[:bus.start(1)] + ",\n    ".join(f"{net} " for net in nets) + block.group(0)[bus.end(1):]
    result = source[:block.start()] + changed + source[block.end():]
    change = f"bist_fail[{first}] and bist_fail[{second}] of u_slice{options.slice} swapped"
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
