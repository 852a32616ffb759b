#!/usr/bin/env python3
# Faulty constraints for the exception table

import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of a mode's constraints with one more exception, which selects no path")
parser.add_argument("sdc")
parser.add_argument("output")
options = parser.parse_args()

# The core clock alone drives mac_tx_tvalid, so a bound from the ring clock selects nothing
FAULT = """
# Bound the ring clock into the transmit valid, as a crossing would be bounded.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports mac_tx_tvalid]
"""

with open(options.sdc) as text:
    source = text.read()
if "create_clock -name ring_clk" not in source:
    sys.exit(f"exception_fault: {options.sdc} creates no ring_clk")

with open(options.output, "w") as text:
    text.write(source + FAULT)
print(f"exception_fault: {options.output}, a ring_clk bound to mac_tx_tvalid added")
