# COMMON TRUNK
# The tree builder gives the flip-flops a tree of their own (clkbuf_regs_*)
# and the clock gates another, both rooted at the clk port, so a path from
# an ungated register to a gated one shared no clock cell and OCV was
# charged on its whole insertion at both ends (release 1.2, u_seq lane_delay
# to a lane's offset3_q: no CRPR at all). The gate tree's root is moved
# onto the end of the register tree's trunk, the buffers that run from the
# north pin to the centre of the block, so every register of the block
# shares them.
set block [ord::get_db_block]
set trunk_end "NULL"
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_*_clk [$inst getName]]} {
    if {$trunk_end != "NULL"} {
      error "clock_trunk: more than one register tree root on clk"
    }
    set trunk_end [[$inst findITerm A] getNet]
  }
}
if {$trunk_end == "NULL" || [$trunk_end getName] eq "clk"} {
  error "clock_trunk: the register tree has no trunk on clk"
}

set moved {}
foreach iterm [[$block findNet clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match delaybuf_*_clk [$inst getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $trunk_end
  lappend moved [$inst getName]
}
puts "clock_trunk: [join $moved {, }] moved onto [$trunk_end getName]"

# TRUNK END
# The tree builder roots both trees at the centre of their sinks. In the
# wide outline that centre lies in a channel of the macro band, so the two
# roots are moved to the outline's root point, at the centre of the
# sequencer and the lanes below the band, and the trunk's delay buffers
# are spread evenly on the straight run from the pin to it. The tall
# outline keeps the builder's places (null).
package require json
set handle [open $::env(MPR_OUTLINE)]
set root [dict get [json::json2dict [read $handle]] clock_root_um]
close $handle
if {$root ne "null"} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $root root_x root_y
  set roots {}
  foreach iterm [$trunk_end getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend roots [$inst getName]
    }
  }
  set chain {}
  set net [$trunk_end getName]
  while {1} {
    set driver [::net_driver [$block findNet $net]]
    if {$driver == "NULL"} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[[$driver findITerm A] getNet] getName]
  }
  set pin [lindex [[lindex [[$block findNet clk] getBTerms] 0] getBPins] 0]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set steps [expr {[llength $chain] + 1}]
  set index 1
  foreach inst $chain {
    set x [expr {$pin_x + ($root_x * $dbu - $pin_x) * $index / $steps}]
    set y [expr {$pin_y + ($root_y * $dbu - $pin_y) * $index / $steps}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr index
  }
  puts "clock_trunk: [join $roots {, }] moved to ($root_x, $root_y) um, [llength $chain] trunk buffers spread from the pin"
}

# TRUNK DELAY
# The tall outline's die balances its own tree to the block's clk pin with
# release 1.2's insertion, so the delay that the shared trunk takes out of
# the branches is put back at its top, where every path shares it. Its
# target is the tree stage's mean register arrival of release 1.2's tree on
# the grade's placement (run r14), 422.7 ps on these estimates. The wide
# outline has no such target (null): its die balances to this block's own
# insertion.
package require json
set handle [open $::env(MPR_OUTLINE)]
set ::trunk_target [dict get [json::json2dict [read $handle]] clock_trunk_target_ps]
close $handle
set ::trunk_cell BUFx12_ASAP7_75t_L

proc ::clock_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL" || [::clock_port $net] ne "clk"} {
      continue
    }
    set sum [expr {$sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc ::trunk_pad {after} {
  if {$::trunk_target eq "null"} {
    puts "clock_trunk: no trunk delay target for this outline"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_case_analysis 0 [get_ports scan_en]
  set mean [::clock_mean_arrival]
  set added 0
  while {$mean < $::trunk_target - $::balance_tolerance && $added < 4} {
    set loads [lmap iterm [[$block findNet clk] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set box [[lindex [[lindex [[$block findNet clk] getBTerms] 0] getBPins] 0] getBBox]
    insert_buffer -buffer_cell $::trunk_cell \
      -load_pins [lmap iterm $loads { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 4.0}]] \
      -buffer_name clock_trunk_$added -net_name clock_trunk_${added}_net
    incr added
    uplevel #0 $after
    set mean [::clock_mean_arrival]
  }
  unset_case_analysis [get_ports scan_en]
  puts [format "clock_trunk: %d trunk buffers, mean register arrival %.1f ps against %.1f" $added $mean $::trunk_target]
}
