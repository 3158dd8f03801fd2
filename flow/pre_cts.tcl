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

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flip-flops. Their clock pins are taken off the net
# here and hung on the register tree by flow/post_cts.tcl.

# ::ungated_from_clk and the group balancing of flow/post_cts.tcl
source $::env(MPR_ROOT)/flow/clock_balance.tcl

set ::sram_clock_pins {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set pin [$instance findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL" || ![::ungated_from_clk $net]} {
    error "pre_cts: [$instance getName]/clk is not clocked from the clk port through buffers only"
  }
  $pin disconnect
  lappend ::sram_clock_pins [$instance getName]
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clk net"
