# DOWNSIZING WITH A SETUP GUARD BAND
# Logic cells whose every pin has more than power_guard_band of setup
# slack at the slow corner are swapped to the smallest drive of their
# family that the flow may use. A swapped cell that then has less than the
# guard band is swapped back, round by round, so no path is taken below
# the guard band by this step. Clock cells, clock gates, flip-flops, hold
# cells, port buffers and spare cells are left alone.
set ::power_guard_band 100.0      ;# ps
set ::power_recovery_rounds 4

proc ::drive_family {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> family whole fraction suffix flavour]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]
  return [list $family $suffix $flavour $drive]
}

proc ::usable_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The smallest usable master of each family, suffix and flavour
proc ::smallest_masters {} {
  set smallest [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set key [::drive_family $name]
      if {$key eq "" || ![::usable_master $name]} {
        continue
      }
      lassign $key family suffix flavour drive
      set id "$family/$suffix/$flavour"
      if {![dict exists $smallest $id] || $drive < [lindex [dict get $smallest $id] 1]} {
        dict set smallest $id [list $master $drive]
      }
    }
  }
  return $smallest
}

proc ::instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ::power_recovery {label after} {
  set block [ord::get_db_block]
  set smallest [::smallest_masters]
  # the clock network, from the clock ports through repeaters and gates
  set clock_cells [dict create]
  set nets {}
  foreach port {clk pclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }

  set swapped [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $clock_cells $name]
        || [regexp {(^|/)(hold|spare_)} $name] || [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP|HB)} [$master getName]]} {
      continue
    }
    set key [::drive_family [$master getName]]
    if {$key eq ""} {
      continue
    }
    lassign $key family suffix flavour drive
    set id "$family/$suffix/$flavour"
    if {![dict exists $smallest $id]} {
      continue
    }
    lassign [dict get $smallest $id] small small_drive
    if {$small_drive >= $drive || [::instance_slack $inst] < $::power_guard_band + 20.0} {
      continue
    }
    dict set swapped $name $master
    $inst swapMaster $small
  }
  set total [dict size $swapped]
  uplevel #0 $after

  set restored 0
  for {set round 0} {$round < $::power_recovery_rounds} {incr round} {
    set back {}
    dict for {name master} $swapped {
      if {[::instance_slack [$block findInst $name]] < $::power_guard_band} {
        lappend back $name
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      [$block findInst $name] swapMaster [dict get $swapped $name]
      dict unset swapped $name
    }
    incr restored [llength $back]
    uplevel #0 $after
  }
  puts [format "power_recovery: %s, %d cells downsized, %d of them restored in %d rounds, guard band %.0f ps, worst setup %.1f ps" \
    $label [expr {$total - $restored}] $restored $round $::power_guard_band [sta::worst_slack -max]]
  return [expr {$total - $restored}]
}
