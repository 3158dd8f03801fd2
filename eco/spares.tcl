set ::block [ord::get_db_block]
set ::eco_changed_nets {}

# QUERIES
proc ::eco_fail {message} {
  error "eco: $message"
}

# a register by its RTL name, which the netlist keeps ahead of a '$' suffix
proc ::eco_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    ::eco_fail "[llength $found] registers are named $name, one expected"
  }
  return [lindex $found 0]
}

proc ::eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    ::eco_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc ::eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  ::eco_fail "[$inst getName] has no output"
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  ::eco_fail "net [$net getName] has no driving cell"
}

# input pins on a net, as {instance pin} pairs
proc ::eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# the registers that a net reaches through logic
proc ::eco_registers_reached {net} {
  set registers {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach load [::eco_loads $current] {
      set inst [lindex $load 0]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend queue [::eco_output $inst]
      }
    }
  }
  return [lsort -unique $registers]
}

# SPARE GROUPS
# Each group is named by its tie cell, spare_N_tie_low, whose net holds
# every input of the group's unused cells low.
proc ::eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::eco_free {group kind} {
  set low [[$::block findNet spare_${group}_low] getName]
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match spare_${group}_${kind}* [$inst getName]]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] ne $low)} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}

# the group with the free cells, nearest in sum to the cells it joins
proc ::eco_nearest_group {kinds cells} {
  set best ""
  foreach tie [$::block getInsts] {
    if {![regexp {^spare_(\d+)_tie_low$} [$tie getName] match group]} {
      continue
    }
    set enough 1
    foreach {kind count} $kinds {
      if {[llength [::eco_free $group $kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [::eco_center $tie] x y
    set cost 0
    foreach cell $cells {
      lassign [::eco_center $cell] cell_x cell_y
      incr cost [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    }
    if {$best == "" || $cost < $best_cost} {
      set best $group
      set best_cost $cost
    }
  }
  if {$best == ""} {
    ::eco_fail "no spare group has $kinds free"
  }
  return $best
}

# CONNECTIONS
# The spare cells and their tie nets are dont_touch, which odb enforces on
# every connection (ODB-0370), so the mark is lifted around the change and
# set again.
proc ::eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object != "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old != "NULL"} {
    lappend ::eco_changed_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_changed_nets $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco: [$inst getName]/$pin to [$net getName]"
}

# New nets carry the prefix eco_, by which eco/patch_timing.tcl finds the
# paths through the patch.
proc ::eco_new_net {name} {
  if {![string match eco_* $name]} {
    ::eco_fail "new net $name does not start with eco_"
  }
  if {[$::block findNet $name] != "NULL"} {
    ::eco_fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# moves every input pin on one net to another, but for the new cells' own
proc ::eco_move_loads {from to keep} {
  foreach load [::eco_loads $from] {
    lassign $load inst pin
    if {[lsearch -exact $keep [$inst getName]] < 0} {
      ::eco_connect $inst $pin $to
    }
  }
}
