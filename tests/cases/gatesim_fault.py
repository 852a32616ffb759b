#!/usr/bin/env python3
# Slice netlist with one inverted cell

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a slice netlist, flat or hierarchical, in which one "
                                             "cell's output is inverted, for the slice's gate-level runs to find")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="u_egress/_5047_",
                    help="instance as UNIT/NAME, by default the inverter that drives the egress's mac_tx_tvalid")
options = parser.parse_args()

# Each cell and the cell of the opposite output, both with the same pins
OPPOSITE = {"INVx1": "BUFx2", "INVx2": "BUFx2", "BUFx2": "INVx1", "AND2x2": "NAND2x1", "NAND2x1": "AND2x2",
            "AND3x1": "NAND3x1", "NAND3x1": "AND3x1", "OR2x2": "NOR2x1", "NOR2x1": "OR2x2",
            "OR3x1": "NOR3x1", "NOR3x1": "OR3x1", "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1"}

with open(options.netlist) as text:
    source = text.read()

unit, _, name = options.cell.partition("/")
if not unit or not name:
    sys.exit(f"gatesim_fault: --cell {options.cell} is not UNIT/NAME")


def instance(text, label):
    found = list(re.finditer(r"^( +)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL) " + re.escape(label) + r" *\(", text, re.M))
    if len(found) != 1:
        sys.exit(f"gatesim_fault: {len(found)} instances named {label.strip()}, not one")
    return found[0]


# Find the cell by its flat name, else inside the module that the slice instantiates as the unit
if re.search(r"^ +\w+ \\" + re.escape(options.cell) + " ", source, re.M):
    start, end = 0, len(source)
    match = instance(source, "\\" + options.cell + " ")
else:
    top = re.search(r"^module cfw_slice\s*\(.*?^endmodule", source, re.M | re.S)
    used = top and re.search(r"^ +(\\\S+|\w+) " + re.escape(unit) + r" *\(", top.group(0), re.M)
    if not used:
        sys.exit(f"gatesim_fault: cfw_slice has no instance {unit}")
    module = used.group(1)
    body = re.search(r"^module " + re.escape(module) + r"\s*\(.*?^endmodule", source, re.M | re.S)
    if not body:
        sys.exit(f"gatesim_fault: no module {module}")
    start, end = body.span()
    match = instance(source[start:end], name)

cell = match.group(2)
if cell not in OPPOSITE:
    sys.exit(f"gatesim_fault: no opposite cell for {cell}")
position = start + match.start(2)
result = source[:position] + OPPOSITE[cell] + source[position + len(cell):]

with open(options.output, "w") as text:
    text.write(result)
print(f"gatesim_fault: {options.cell} changed from {cell} to {OPPOSITE[cell]}, which inverts its output")
