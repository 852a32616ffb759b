# Clock tree settings of the top, given on the flow's command line so that its earlier stages keep
# their input hashes

# Sample stage columns and the slices' clock pins off the builder's trees, each column clocked after
# them from a tap at its middle with a tree of its own down to 33 registers a buffer, the slices on
# branches of their own, and each clock's two sides balanced over both corners to within 10 ps
TOP_CLOCK_BALANCE = CTS_DELAY_BUFFER=BUFx4f_ASAP7_75t_L CTS_BALANCE_PS=10 CTS_PORT_FLOP_LIMIT=30 CTS_PORT_FLOP_RADIUS=40
TOP_CTS_VARS = PRE_CTS_TCL=$(CURDIR)/flow/cfw_top/cts.tcl POST_CTS_TCL=$(CURDIR)/flow/cfw_top/cts_finish.tcl \
  CTS_TAP_BUFFER=BUFx16f_ASAP7_75t_SL $(TOP_CLOCK_BALANCE) \
  CTS_SAMPLE_LEAF=33 CTS_REPEATER_BUFFER=BUFx12f_ASAP7_75t_L CTS_REPEATER_STEP=50 \
  CTS_SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

# The repair stage's clock step: each sample stage column delayed ahead of its tap on the extracted
# wires until it meets the top's other core clock flops, and port flops moved to leaves nearer
# their clock's mean, with the tree stage's delay buffer, balance and limits
TOP_ECO_CLOCK_VARS = ECO_CLOCK_TCL=$(CURDIR)/flow/cfw_top/eco_clocks.tcl $(TOP_CLOCK_BALANCE) ECO_PORT_FLOP_LIMIT=38

# Bound the repair stage's route, which on top-32 held at 6,182 violations from its iteration 6 to 69
TOP_ECO_ROUTE_VARS = DETAILED_ROUTE_END_ITERATION=20
