# CLOCK TRUNK AND BALANCE
source $::env(MPR_ROOT)/flow/clock_trunk.tcl
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
estimate_parasitics -placement
::clock_balance "tree stage" clock_balance {} {estimate_parasitics -placement}
::trunk_pad {estimate_parasitics -placement}

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each SRAM's clock gate is placed beside the macro's clock pin and clocked
# from the net above the nearest leaf of the clk tree that reaches
# flip-flops and has no clock gate above it. The SRAM then sits as deep in
# the tree as the registers that talk to it. Where its clock would arrive
# later than the mean of the latest flip-flop group, the gate is hung one
# level higher, so that the balance never pads every other group up to a
# late macro clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver "NULL"
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver == "NULL" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[::ungated_from_clk $net]} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
if {[llength $leaves] == 0} {
  error "post_cts: no ungated leaf nets on the clk tree"
}

# The wrappers' ICGx2 drives a macro's 25 fF clock pin in 79 ps at SS (40 ps
# input slew, Liberty table), where ICGx8DC takes 35 ps. Hung on the
# register tree with ICGx2, the gates of run r20 needed two to four levels
# more, whose long wires slowed whole halves of the tree and raised every
# group's arrival by about 20 ps on the global routes.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

set_case_analysis 0 [get_ports scan_en]
set latest [::balance_report "flip-flop groups before the SRAM gates" [::clock_groups]]

foreach entry $::sram_clock_gates {
  lassign $entry name gate_name
  set macro [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0]
  set leaf_buffer [lindex $nearest 1]
  set parent [[$leaf_buffer findITerm A] getNet]

  # beside the pin edge, outside the macro
  set outside [expr {$x - [[$macro getBBox] xMin] < [[$macro getBBox] xMax] - $x ? -2 * $dbu : 2 * $dbu}]
  $gate swapMaster $sram_gate_master
  $gate setLocation [expr {$x + $outside}] $y
  $gate setPlacementStatus PLACED
  set clock_pin [$gate findITerm CLK]
  $clock_pin connect $parent
  estimate_parasitics -placement
  set arrival [get_property [sta::find_pin $name/clk] arrival_max_rise]
  set level 1
  while {$arrival > $latest} {
    set driver [::net_driver $parent]
    if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    $clock_pin disconnect
    set parent [[$driver findITerm A] getNet]
    $clock_pin connect $parent
    estimate_parasitics -placement
    set arrival [get_property [sta::find_pin $name/clk] arrival_max_rise]
    incr level
  }
  puts [format "post_cts: %s/clk gated by %s from %s, %d levels above leaf %s, arrival %.1f ps (latest group %.1f ps)" \
    $name $gate_name [$parent getName] $level [$leaf_buffer getName] $arrival $latest]
}
unset_case_analysis [get_ports scan_en]
global_connect
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built and balanced, so the constraints are read
# again here and timing is repaired after that (SKIP_CTS_REPAIR_TIMING).
source $::env(MPR_ROOT)/constraints/mpr.sdc
estimate_parasitics -placement

# SCAN ORDER BY LEAF
# The chains are ordered first, so that the port register clocks below
# see the flip-flops that now start and end each chain. The new scan nets
# are buffered before hold is repaired on them.
source $::env(MPR_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# PORT REGISTER CLOCKS
# A second round sees the leaves with the registers that the first added.
source $::env(MPR_ROOT)/flow/port_clocks.tcl
estimate_parasitics -placement
source $::env(MPR_ROOT)/flow/port_clocks.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup as func signs it off, with scan_en held low, so that the 909 ps
# clock does not time scan_en into the clock gates' test enables; hold with
# scan_en free, so that the shift paths keep their repair; then hold on
# the input paths with a margin of their own (flow/port_hold.tcl).
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
source $::env(MPR_ROOT)/flow/port_hold.tcl
::port_hold_repair "tree stage"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
source $::env(MPR_ROOT)/flow/report_timing.tcl
