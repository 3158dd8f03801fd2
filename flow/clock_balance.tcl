# CLOCK ARRIVALS BALANCED BY GROUP
# The tree builder balances the leaves below each clock gate well, but not
# the arrivals at the gates themselves: the gates of one lane were clocked
# 240 to 360 ps after the port. Each group of registers (those below one
# clock gate, or on one ungated leaf net) is measured here, and a group
# that is early gets buffers ahead of its gate or leaf buffer until its mean
# arrival is within balance_tolerance of the latest group's. The tolerance
# is half of one buffer's delay, so that a buffer never overshoots further.
set block [ord::get_db_block]
set balance_tolerance 12.0         ;# ps
set balance_rounds 10
set balance_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# ::ungated_from_clk comes from flow/pre_cts.tcl.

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

# GROUPS
# A group is entered at one input pin: a clock gate's CLK, or the A pin of
# an ungated leaf buffer whose loads are all flip-flops.
set_case_analysis 0 [get_ports scan_en]
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[::ungated_from_clk [[$inst findITerm CLK] getNet]]} {
      lappend groups [list [$inst findITerm CLK] [::flops_below [[$inst findITerm GCLK] getNet]]]
    }
  } elseif {[string match BUF* $master]} {
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || ![::ungated_from_clk $output]} {
      continue
    }
    set flops {}
    set others 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      } else {
        incr others
      }
    }
    if {[llength $flops] > 0 && $others == 0} {
      lappend groups [list [$inst findITerm A] $flops]
    }
  }
}

proc ::group_arrival {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $flops]}]
}

proc ::balance_report {label groups} {
  set means [lmap group $groups { ::group_arrival [lindex $group 1] }]
  set arrivals {}
  foreach group $groups {
    foreach flop [lindex $group 1] {
      lappend arrivals [get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise]
    }
  }
  puts [format "clock_balance: %s, %d groups, group means %.1f to %.1f ps, flip-flops %.1f to %.1f ps" $label \
    [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return [tcl::mathfunc::max {*}$means]
}

# BALANCE
set target [::balance_report "before" $groups]
set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set inserted 0
  foreach group $groups {
    lassign $group pin flops
    if {[::group_arrival $flops] >= $target - $balance_tolerance} {
      continue
    }
    set inst [$pin getInst]
    set upstream [$pin getNet]
    set buffer [odb::dbInst_create $block $balance_cell "clock_balance_$added"]
    set net [odb::dbNet_create $block "clock_balance_net_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
global_connect
::balance_report "after $added buffers in $round rounds" $groups
unset_case_analysis [get_ports scan_en]
