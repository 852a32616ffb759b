# Routing settings of the top, given on the flow's command line so that its earlier stages keep
# their input hashes

# Take the clock nets' spacing rules off before global routing, and leave what overflow remains
# after the extra iterations to the detailed router
TOP_ROUTE_VARS := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/cfw_top/grt_rules.tcl \
  GLOBAL_ROUTE_ARGS='-congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion'
