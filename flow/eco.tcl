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
# A net needs new wires when its pins or their cells changed. The nets of
# every cell within eco_halo of a new or resized cell are routed again too,
# because a new neighbour can leave an old pin without a legal access point
# (DRT-1231 on a net that the repair did not touch, run r06).
set dbu [$block getDbUnitsPerMicron]
set eco_halo [expr {2 * $dbu}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master($name)] || $master($name) ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $eco_halo}] [expr {[$box yMin] - $eco_halo}] \
      [expr {[$box xMax] + $eco_halo}] [expr {[$box yMax] + $eco_halo}]]
  }
}
set near [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
          dict set near [$net getName] 1
        }
      }
      break
    }
  }
}

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature($name)] || $signature($name) ne [::net_signature $net] || [dict exists $near $name]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: [llength $boxes] new or resized cells, $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING AND FILL
# Should the router still find a pin without access, every signal wire is
# removed and the block is routed again on its global routes.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if {[catch {detailed_route {*}$route_arguments} message]} {
  puts "eco: detailed routing stopped ($message), every signal wire is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_arguments
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER THE ECO
estimate_parasitics -global_routing
source $::env(MPR_ROOT)/flow/report_timing.tcl
