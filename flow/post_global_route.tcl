# CLOCK BALANCE ON THE GLOBAL ROUTES
# The groups are balanced again on the global routes' parasitics (see
# flow/clock_balance.tcl). Each round's buffers are legalised and routed
# incrementally before the next round measures.
source $::env(MPR_ROOT)/flow/clock_balance.tcl
set added [::clock_balance "global routes" clock_balance_grt \
  {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}]

# PORT BUDGETS AND TIMING REPAIR
# The mean clock arrival moved, so the constraints are read again, and
# setup (with scan_en held low, as in flow/post_cts.tcl) and hold are
# repaired on the balanced tree (repair inside an incremental session
# stops with EST-0104).
if {$added > 0} {
  set ::clock_tree_built 1
  source $::env(MPR_ROOT)/constraints/mpr.sdc
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  repair_timing_helper -setup
  unset_case_analysis [get_ports scan_en]
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# SLEW WITH A MARGIN
# Run r16's extraction put 16 to 27 pins of one scan-enable net of 59 loads
# 2% to 8% over the 320 ps slew limit that the global routes had met (the
# pins' access wires are not in the estimate), so the block is repaired
# once more here against 80% of each limit.
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_margin.rpt
estimate_parasitics -global_routing

# INPUT HOLD ON THE GLOBAL ROUTES
# Hold on the input paths is repaired again with its own margin (see
# flow/port_hold.tcl), and the new buffers are legalised and routed.
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
estimate_parasitics -global_routing
source $::env(MPR_ROOT)/flow/port_hold.tcl
::port_hold_repair "global routes"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_hold.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# REPORT
source $::env(MPR_ROOT)/flow/report_timing.tcl
