# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(MPR_ROOT)/flow/pre_global_route.tcl

# The clock groups are balanced again on the global routes, timing is
# repaired on the balanced tree and reported before detailed routing starts.
export POST_GLOBAL_ROUTE_TCL = $(MPR_ROOT)/flow/post_global_route.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(MPR_ROOT)/flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(MPR_ROOT)/flow/final_timing.tcl
