# PORT REGISTER INSERTION
# The die balances its tree to the block's port registers as release 1.2
# left them, so the routed block's insertion is trimmed back to those
# figures by threshold-voltage swaps on the levels of the tree above every
# branch. A whole level is swapped at once and no wire changes, so the
# skew between the branches stays as routed. The figures are the mean late
# arrival at SS and the mean early arrival at FF of the flip-flops that a
# functional port reaches or that reach one, in a session with both corners
# and their extracted parasitics loaded. The file only defines; the ECO
# stage (flow/eco.tcl) calls ::trunk_trim.

# flip-flop clock pins of a clock whose cell a functional port reaches or
# that reach a functional output
proc ::port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]] && [dict exists $cells [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean late and early arrival over the pins, in the constraints' unit (ps)
proc ::mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Buffers of the clock's tree by depth from the port, down to the first
# level that holds a clock gate or drives a flip-flop or an SRAM.
proc ::trunk_levels {clock} {
  set levels {}
  set nets [list [[ord::get_db_block] findNet $clock]]
  while {[llength $nets] > 0} {
    set level {}
    set below {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [::dummy_load $inst]} {
          return $levels
        }
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            return $levels
          }
        }
        lappend level $inst
        lappend below $output
      }
    }
    lappend levels $level
    set nets $below
  }
  return $levels
}

# Levels are swapped from the port down, LVT to RVT to delay the tree or
# LVT to SLVT to speed it, as the corner further from its target asks,
# each kept only if it brings the worse of the two errors closer to zero.
proc ::trunk_trim {clock late_target early_target} {
  set pins [::port_register_pins $clock]
  if {[llength $pins] == 0} {
    error "trunk_trim: no port registers on $clock"
  }
  lassign [::mean_arrivals $pins] late early
  set error [expr {max(abs($late - $late_target), abs($early - $early_target))}]
  puts [format "trunk_trim: %s, %d port registers, late %.1f ps (target %.1f), early %.1f ps (target %.1f)" \
    $clock [llength $pins] $late $late_target $early $early_target]
  if {abs($late - $late_target) >= abs($early - $early_target)} {
    set flavour [expr {$late < $late_target ? "R" : "SL"}]
  } else {
    set flavour [expr {$early < $early_target ? "R" : "SL"}]
  }
  set swapped 0
  foreach level [::trunk_levels $clock] {
    set done {}
    foreach inst $level {
      set twin [::vt_twin $inst $flavour]
      if {$twin ne ""} {
        lappend done [list $inst [[$inst getMaster] getName]]
        ::vt_replace $inst $twin
      }
    }
    if {[llength $done] == 0} {
      continue
    }
    lassign [::mean_arrivals $pins] new_late new_early
    set new_error [expr {max(abs($new_late - $late_target), abs($new_early - $early_target))}]
    if {$new_error >= $error} {
      foreach item $done {
        lassign $item inst master
        ::vt_replace $inst $master
      }
      break
    }
    incr swapped [llength $done]
    set late $new_late
    set early $new_early
    set error $new_error
  }
  puts [format "trunk_trim: %s, %d trunk cells to %sVT, late %.1f ps, early %.1f ps" $clock $swapped $flavour $late $early]
  return [list $late $early]
}
