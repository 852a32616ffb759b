#!/usr/bin/env python3
# Faulty top netlist for the flat timing check

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of the top's netlist in which one slice instance names a module that no netlist holds")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", default="u_slice5")
options = parser.parse_args()

with open(options.netlist) as text:
    source = text.read()

# Rename the module of one slice instance, which then links as a black box
source, count = re.subn(rf"^(\s*)cfw_slice(\s+{options.instance}\s*\()", r"\1cfw_slice_unknown\2", source, flags=re.M)
if count != 1:
    sys.exit(f"flat_sta_fault: {options.instance} of cfw_slice not found in {options.netlist}")

with open(options.output, "w") as text:
    text.write(source)
print(f"flat_sta_fault: {options.output}, {options.instance} instantiates cfw_slice_unknown")
