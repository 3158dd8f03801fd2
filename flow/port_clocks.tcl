# PORT REGISTERS NEAR THE MEAN CLOCK ARRIVAL
# Port budgets count from the mean arrival of the clk registers, so every
# register on a port path must be clocked close to it. The tree builder can
# leave a port register far from its cluster, behind a long-wire buffer. Such
# a register is moved to the leaf net of its own clock gate whose registers
# are clocked nearest the mean, among the leaves close to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_skew_limit 20.0      ;# ps, of the specification's 50, for routing to come
set leaf_reach [expr {60 * $dbu}]
set leaf_room 4               ;# registers added to one leaf at most

proc ::late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# registers that a port reaches, or that reach a port, through logic only
proc ::port_registers {net forward} {
  set found {}
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
            lappend found $inst
          }
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net != "NULL" && [$other isOutputSignal] == $forward && [$other getSigType] eq "SIGNAL"
              && [lsearch -exact $seen $other_net] < 0} {
            lappend seen $other_net
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The clock gates pass the scan enable on to their clock outputs as data,
# which would count as a late clock arrival. Functional mode holds it low.
set_case_analysis 0 [get_ports scan_en]
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set arrival [::late_arrival $pin]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set mean [expr {$total / $count}]

# leaf nets of the tree by clock group, with the arrival at one of their registers
set leaves [dict create]
set added [dict create]
foreach net [$block getNets] {
  set driver [::net_driver $net]
  if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sink ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      set sink [sta::find_pin [[$iterm getInst] getName]/CLK]
      break
    }
  }
  if {$sink ne "" && [::late_arrival $sink] ne ""} {
    dict lappend leaves [::clock_group $net] [list $net {*}[$driver getLocation] [::late_arrival $sink]]
    dict set added $net 0
  }
}

set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$bterm getName] in {clk pclk scan_en}} {
    continue
  }
  foreach inst [::port_registers $net [expr {[$bterm getIoType] eq "INPUT"}]] {
    if {[lsearch -exact $registers $inst] < 0} {
      lappend registers $inst
    }
  }
}

set moved 0
foreach inst $registers {
  set name [$inst getName]
  set clock_pin [sta::find_pin $name/CLK]
  set old_net [[$inst findITerm CLK] getNet]
  if {[::clock_port $old_net] ne "clk"} {
    continue
  }
  set group [::clock_group $old_net]
  if {![dict exists $leaves $group]} {
    continue
  }
  set arrival [::late_arrival $clock_pin]
  if {$arrival eq "" || abs($arrival - $mean) <= $port_skew_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [dict get $leaves $group] {
    lassign $leaf net leaf_x leaf_y leaf_arrival
    if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $leaf_reach && [dict get $added $net] < $leaf_room
        && ($best eq "" || abs($leaf_arrival - $mean) < abs([lindex $best 3] - $mean))} {
      set best $leaf
    }
  }
  if {$best eq "" || [lindex $best 0] == $old_net || abs([lindex $best 3] - $mean) >= abs($arrival - $mean) - 5.0} {
    puts [format "port_clocks: %s at %+.1f ps from the mean, no better leaf within reach" $name [expr {$arrival - $mean}]]
    continue
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [lindex $best 0]
  dict incr added [lindex $best 0]

  # A long-wire buffer left without loads goes too, by remove_buffers, so
  # that the resizer's list of drivers stays current (see flow/scan_order.tcl).
  if {[$old_net getITermCount] == 1} {
    set dead [::net_driver $old_net]
    set dead_name [$dead getName]
    estimate_parasitics -placement
    remove_buffers $dead_name
    if {[$block findInst $dead_name] != "NULL"} {
      error "port_clocks: remove_buffers kept $dead_name"
    }
  }
  incr moved
  puts [format "port_clocks: %s at %+.1f ps from the mean, moved to %s (%+.1f ps)" $name \
    [expr {$arrival - $mean}] [[lindex $best 0] getName] [expr {[lindex $best 3] - $mean}]]
}
puts [format "port_clocks: %d port registers, mean late arrival %.1f ps, %d moved" [llength $registers] $mean $moved]
unset_case_analysis [get_ports scan_en]
