# Clock tree settings of the top, given on the flow's command line so that its earlier stages keep
# their input hashes

# Sample stage columns on a tap each, the slices' clock pins on branches built after the
# trees, and each clock's two sides balanced at the fast corner to within 10 ps. The taps are no
# buffers of the tree builder's list, so that it builds the trees below them.
TOP_CTS_VARS = PRE_CTS_TCL=$(CURDIR)/flow/cfw_top/cts.tcl POST_CTS_TCL=$(CURDIR)/flow/cfw_top/cts_finish.tcl \
  CTS_TAP_BUFFER=BUFx16f_ASAP7_75t_SL CTS_DELAY_BUFFER=BUFx4f_ASAP7_75t_L CTS_BALANCE_PS=10 CTS_SAMPLE_TAPS=1 \
  CTS_SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
