# Routing settings of the top, given on the flow's command line so that its earlier stages keep
# their input hashes

# Leave what overflow remains after the extra iterations to the detailed router, which otherwise
# loops on taking the clock nets' rules off one at a time
TOP_ROUTE_VARS := FASTROUTE_TCL=$(CURDIR)/flow/cfw_top/fastroute.tcl \
  GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion'
