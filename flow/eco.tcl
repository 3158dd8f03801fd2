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
# CLOCK GROUPS ON THE EXTRACTED LAYOUT
# The global routes judge wires up to a third slower than extraction and
# cells a tenth slower (run r06), so the groups balanced there still
# differ. A group whose mean arrival at the slow corner is more than the
# tolerance before the latest group's gets a chain of buffers ahead of its
# gate or buffer, its length taken from the shortfall and the extracted
# delays of a BUFx2: about 15 ps for the first ahead of a gate or BUFx12,
# about 20 ps for each further one (run r06's extracted chains; trials on
# run r08's tree). The chains go in at once: the timer has no parasitics
# for the new nets and times them short until the final report extracts
# them.
source $::env(MPR_ROOT)/flow/clock_balance.tcl
set balance_first 15.0             ;# ps
set balance_step 20.0              ;# ps
set_case_analysis 0 [get_ports scan_en]
set clock_groups [::clock_groups]
set group_means [lmap group $clock_groups { ::group_arrival [lindex $group 1] }]
set latest [tcl::mathfunc::max {*}$group_means]
set balance {}
set balance_buffers 0
foreach group $clock_groups mean $group_means {
  set shortfall [expr {$latest - $mean}]
  set count 0
  while {$shortfall > $::balance_tolerance} {
    set shortfall [expr {$shortfall - ($count == 0 ? $balance_first : $balance_step)}]
    incr count
  }
  if {$count > 0} {
    lappend balance [list [lindex $group 0] $count]
    incr balance_buffers $count
  }
}
unset_case_analysis [get_ports scan_en]
puts [format "eco: clock groups %.1f to %.1f ps, %d groups early by more than %.0f ps, %d buffers" \
  [tcl::mathfunc::min {*}$group_means] $latest [llength $balance] $::balance_tolerance $balance_buffers]

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $balance] == 0} {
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
set cell [[ord::get_db] findMaster $::balance_cell]
set added 0
foreach item $balance {
  lassign $item pin count
  set inst [$pin getInst]
  for {set i 0} {$i < $count} {incr i} {
    set upstream [$pin getNet]
    set buffer [odb::dbInst_create $block $cell "clock_balance_eco_$added"]
    set net [odb::dbNet_create $block "clock_balance_eco_net_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
if {$added > 0} {
  set_case_analysis 0 [get_ports scan_en]
  ::balance_report "eco, $added buffers, new nets unextracted" $clock_groups
  unset_case_analysis [get_ports scan_en]
}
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
# A net needs new wires when its pins or their cells changed. Run r06's
# ECO stage routed only those and stopped with DRT-1231 (a pin without an
# access point) on a net that the repair had not touched. Routing again the
# nets of every cell within 2 um of a change did not prevent it (run r09:
# 583 changed cells took 30,695 nets, and the router stopped with DRT-1231
# 53 minutes in), so only the changed nets are routed here, and a pin that
# the router reports without access is handled below.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master($name)] || $master($name) ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}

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
puts "eco: $changed_cells new or resized cells, $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING AND FILL
# Should the router stop on a pin without access (DRT-1231), the nets of
# every cell that it names lose their wires and routing runs again, as
# the sign-off command's notes on ECOs advise, up to route_retries times.
# The router's messages are captured while it runs (utl::teeString), and
# this stage's log is read as well. Only when no pin is named, or
# the retries are spent, is every signal wire removed and the block routed
# again on its global routes.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
set route_log [file join $::env(LOG_DIR) [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}].log]
set route_retries 3

# pins that DRT-1231 names in the captured text or in the log after offset
proc ::pins_without_access {captured log offset} {
  set text $captured
  if {[file exists $log]} {
    set stream [open $log]
    seek $stream $offset
    append text "\n" [read $stream]
    close $stream
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

for {set attempt 0} {1} {incr attempt} {
  set offset [expr {[file exists $route_log] ? [file size $route_log] : 0}]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set captured [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [::pins_without_access $captured $route_log $offset]
  set cells {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst != "NULL"} {
      lappend cells $inst
    }
  }
  if {$attempt < $route_retries && [llength $cells] > 0} {
    set nets 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    puts "eco: detailed routing stopped ($message) on [llength $pins] pins, $nets nets of their cells are routed again"
    continue
  }
  puts "eco: detailed routing stopped ($message), every signal wire is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_arguments
  break
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER THE ECO
estimate_parasitics -global_routing
source $::env(MPR_ROOT)/flow/report_timing.tcl
