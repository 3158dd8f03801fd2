# CLOCK ARRIVALS BALANCED BY GROUP
# The tree builder balances the leaves below each clock gate well, but not
# the arrivals at the gates themselves: the gates of one lane were clocked
# 240 to 360 ps after the port. Each group of clock sinks (the flip-flops
# below one clock gate or on one ungated leaf net, or an SRAM clock pin
# behind its own gate) is measured, and a group that is early gets
# buffers ahead of its gate or buffer until its mean arrival is within
# balance_tolerance of the latest group's. The tolerance is half of one
# buffer's delay, so that a buffer never overshoots further.
#
# ::clock_balance runs twice: on placement estimates once the tree is
# built (flow/post_cts.tcl), and again on the global routes
# (flow/post_global_route.tcl). The second round is needed because the
# placement estimates misjudge the groups against each other: in run r06
# the groups stood within 12 ps of each other after the tree stage, but
# 91 ps apart on the routed layout, and the global routes had already
# shown that spread (96 ps, the same early and late groups).
# The file only defines; flow/pre_cts.tcl sources it, and the hooks that
# balance call ::clock_balance. Hooks are sourced inside a procedure, so
# every shared name is global.
set ::balance_tolerance 12.0       ;# ps
set ::balance_rounds 10
set ::balance_cell BUFx2_ASAP7_75t_L
set ::balance_branch_cell BUFx12_ASAP7_75t_L

# Whether a net reaches the clk port through buffers only
proc ::ungated_from_clk {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# the clock gate above a clock net, or its port
proc ::clock_group {net} {
  while {1} {
    set driver [::net_driver $net]
    if {$driver == "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the clock port at the root of a clock net, or nothing (a spare cell's
# tied clock)
proc ::clock_port {net} {
  while {$net != "NULL"} {
    set driver [::net_driver $net]
    if {$driver == "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      return [expr {$bterm eq "" ? "" : [$bterm getName]}]
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flip-flops below a net, through buffers
proc ::flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

# The tree builder hangs dummy loads (clkload*, inverters with an open
# output) on leaf nets to even them out; they are no sinks.
proc ::dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {$output != "NULL" && [$output getNet] == "NULL"}]
}

# GROUPS
# A group is entered at one input pin: a clock gate's CLK (an SRAM's gate
# too), or the A pin of an ungated buffer whose loads are all flip-flops or
# all SRAM clock pins.
# Each group is a list of that pin and the names of its sinks' clock pins.
proc ::clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net != "NULL" && [::ungated_from_clk $clock_net]} {
        set gated [[$inst findITerm GCLK] getNet]
        set sinks [lmap flop [::flops_below $gated] { string cat [$flop getName] /CLK }]
        foreach iterm [$gated getITerms] {
          if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        if {[llength $sinks] > 0} {
          lappend groups [list [$inst findITerm CLK] $sinks]
        }
      }
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output == "NULL" || ![::ungated_from_clk $output]} {
        continue
      }
      set flops {}
      set macros {}
      set others 0
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[::dummy_load $load]} {
          continue
        }
        if {[string match SDFH* [[$load getMaster] getName]]} {
          lappend flops "[$load getName]/CLK"
        } elseif {[[$load getMaster] isBlock]} {
          lappend macros "[$load getName]/[[$iterm getMTerm] getName]"
        } else {
          incr others
        }
      }
      if {$others == 0 && [llength $flops] > 0 && [llength $macros] == 0} {
        lappend groups [list [$inst findITerm A] $flops]
      } elseif {$others == 0 && [llength $macros] > 0 && [llength $flops] == 0} {
        lappend groups [list [$inst findITerm A] $macros]
      }
    }
  }
  return $groups
}

proc ::group_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property [sta::find_pin $sink] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc ::balance_report {label groups} {
  set means [lmap group $groups { ::group_arrival [lindex $group 1] }]
  set arrivals {}
  foreach group $groups {
    foreach sink [lindex $group 1] {
      lappend arrivals [get_property [sta::find_pin $sink] arrival_max_rise]
    }
  }
  puts [format "clock_balance: %s, %d groups, group means %.1f to %.1f ps, sinks %.1f to %.1f ps" $label \
    [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return [tcl::mathfunc::max {*}$means]
}

# THE TREE ABOVE A GROUP
# The nets from the clk port down to a group's entry pin, root first. A
# buffer inserted on one of them delays every group below it, so an early
# region is padded once, high in the tree, where the delay is common to
# its paths and CRPR takes its OCV back, and not once per leaf.
proc ::group_nets {pin} {
  set nets {}
  set net [$pin getNet]
  while {$net != "NULL"} {
    set nets [linsert $nets 0 $net]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

# One buffer ahead of a set of load pins, beside the cell that drives them
# (or beside the single load). The resizer inserts it, so that the
# parasitics estimator sees the change (cells made directly in the database
# left it inconsistent on the global routes, EST-0104 in the next repair).
proc ::balance_buffer {pins name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[lindex $pins 0] getNet]
  set anchor [[lindex $pins 0] getInst]
  set cell $::balance_cell
  if {[llength $pins] > 1} {
    set cell $::balance_branch_cell
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set anchor [$iterm getInst]
      }
    }
  }
  lassign [$anchor getLocation] x y
  insert_buffer -buffer_cell $cell \
    -load_pins [lmap pin $pins { sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

# BALANCE
# prefix names the new cells and nets; before and after are run around
# each round's insertions (after must bring the parasitics up to date).
# Each round finds, for every group that is still early, the highest net
# above it whose groups are all early by more than the tolerance, and pads
# that net (all its loads) by one branch buffer; a group under no such net
# gets a balance buffer at its entry pin as before.
proc ::clock_balance {label prefix before after} {
  set_case_analysis 0 [get_ports scan_en]
  set groups [::clock_groups]
  set target [::balance_report "$label, before" $groups]
  set added 0
  set branches 0
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    # The target stays that of the first measurement: taken again each
    # round, it chased the buffers' overshoot upwards (2,091 buffers and
    # 76 ps more insertion in a trial on run r08's tree).
    set margin [dict create]
    set chains {}
    foreach group $groups {
      set early [expr {$target - [::group_arrival [lindex $group 1]]}]
      set chain [::group_nets [lindex $group 0]]
      lappend chains [list [lindex $group 0] $early $chain]
      foreach net $chain {
        set name [$net getName]
        if {![dict exists $margin $name] || $early < [dict get $margin $name]} {
          dict set margin $name $early
        }
      }
    }
    set nets {}
    set pins {}
    foreach entry $chains {
      lassign $entry pin early chain
      if {$early <= $::balance_tolerance} {
        continue
      }
      set chosen ""
      foreach net $chain {
        if {[dict get $margin [$net getName]] > $::balance_tolerance && [$net getBTerms] eq ""} {
          set chosen [$net getName]
          break
        }
      }
      if {$chosen eq ""} {
        lappend pins $pin
      } elseif {$chosen ni $nets} {
        lappend nets $chosen
      }
    }
    if {[llength $nets] == 0 && [llength $pins] == 0} {
      break
    }
    uplevel #0 $before
    set block [ord::get_db_block]
    foreach name $nets {
      set loads {}
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      ::balance_buffer $loads "${prefix}_$added"
      incr added
      incr branches
    }
    foreach pin $pins {
      ::balance_buffer [list $pin] "${prefix}_$added"
      incr added
    }
    uplevel #0 $after
  }
  ::balance_report "$label, after $added buffers ($branches on shared nets) in $round rounds" $groups
  unset_case_analysis [get_ports scan_en]
  return $added
}
