source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The routed block is timed on the constraints as committed and on the
# final report's extraction, read for each corner.
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
source $::env(MPR_ROOT)/flow/report_timing.tcl

# VIOLATIONS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: nothing to repair, the routed block is passed on unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# NETS BEFORE THE REPAIR
# A net's signature holds its pins and their cells' masters and places, so
# a net whose signature changes needs new wires.
proc ::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

array set signature {}
array set master {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature([$net getName]) [::net_signature $net]
  }
}
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(MPR_ROOT)/flow/pre_global_route.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$electrical > 0} {
  repair_design_helper
}

# Small margins, so that only the last violations change
repair_timing -setup_margin 0 -hold_margin 5 -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master($name)] && $master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature($name)] || $signature($name) ne [::net_signature $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER THE ECO
estimate_parasitics -global_routing
source $::env(MPR_ROOT)/flow/report_timing.tcl
