# HOLD BUFFER ROOM
# The placement blockages at the macro pin edges kept logic away from the
# pins during placement. Released here, they take the clock and hold buffers
# of the macro pins.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $::env(MPR_ROOT)/flow/clock_gates.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, far above the routed
# tree's, so the tree is built with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flip-flops. Each SRAM is clocked through the clock gate
# of its wrapper, so the gate's clock pin is taken off the net here and
# hung on the register tree by flow/post_cts.tcl.

# ::ungated_from_clk and the group balancing of flow/post_cts.tcl
source $::env(MPR_ROOT)/flow/clock_balance.tcl

set ::sram_clock_gates {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set net [[$instance findITerm clk] getNet]
  set gate [expr {$net == "NULL" ? "NULL" : [::net_driver $net]}]
  if {$gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "pre_cts: [$instance getName]/clk is not driven by a clock gate of its own"
  }
  set pin [$gate findITerm CLK]
  if {![::ungated_from_clk [$pin getNet]]} {
    error "pre_cts: the clock gate [$gate getName] of [$instance getName] is not clocked from the clk port through buffers only"
  }
  $pin disconnect
  lappend ::sram_clock_gates [list [$instance getName] [$gate getName]]
}
puts "pre_cts: [llength $::sram_clock_gates] SRAM clock gates taken off the clk net"
