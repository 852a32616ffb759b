#!/usr/bin/env python3
# Faulty Liberty for the scan proof

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a sequential Liberty file in which one scan flop "
                                             "reads SI while SE is 0")
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
options = parser.parse_args()

with open(options.liberty) as stream:
    text = stream.read()
start = text.find(f"cell ({options.cell})")
if start < 0:
    sys.exit(f"scan_liberty_fault: {options.liberty} has no cell {options.cell}")

# Put SI into the functional term, so that SI decides the next state while SE is 0 too
found = re.compile(r'next_state : "\(!D \* !SE\)').search(text, start)
if not found:
    sys.exit(f"scan_liberty_fault: {options.cell} has no next_state that starts with (!D * !SE)")
text = text[:found.start()] + 'next_state : "(!D * !SE * !SI)' + text[found.end():]

with open(options.output, "w") as stream:
    stream.write(text)
print(f"scan_liberty_fault: {options.output}, {options.cell} reads SI while SE is 0")
