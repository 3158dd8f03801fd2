# CLOCK TRUNK AND BALANCE
source $::env(MPR_ROOT)/flow/clock_trunk.tcl
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
estimate_parasitics -placement
::clock_balance "tree stage" clock_balance {} {estimate_parasitics -placement}
::trunk_pad {estimate_parasitics -placement}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net above the nearest leaf of the clk tree that reaches flip-flops
# and has no clock gate above it. The SRAM then sits as deep in the tree as
# the registers that talk to it, and a long leaf wire does not slow its
# clock edge.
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

foreach name $::sram_clock_pins {
  set macro [$block findInst $name]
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
  set base [string map {/ _} $name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${base}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${base}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [expr {$x + $outside}] $y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/clk buffered from %s, beside leaf %s" $name [$parent getName] [$leaf_buffer getName]]
}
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
# then hold on the input paths with a margin of their own (flow/port_hold.tcl)
repair_timing_helper
source $::env(MPR_ROOT)/flow/port_hold.tcl
::port_hold_repair "tree stage"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
source $::env(MPR_ROOT)/flow/report_timing.tcl
