# Clock tree, routing and finishing settings shared by the slice and the top

# Skip the stock metric reports, which take minutes a stage; the project's own scripts report
export SKIP_REPORT_METRICS = 1

# Clock tree: timing repair after it, with the constraints read again
export PRE_CTS_TCL = $(FLOW_DIR)/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
