# PORT REGISTER INSERTION
# The die balances its tree to the block's port registers as release 1.2
# left them, so the routed block's insertion is trimmed back to those
# figures by threshold-voltage swaps on the levels of the tree above every
# branch. A whole level is swapped at once and no wire changes, so the
# skew between the branches stays as routed. The figures are those of the
# views' clock reports (flow/views.tcl): at each corner, the mean over the
# flip-flops that a functional port reaches or that reach one of the clock
# pin's latency from the port, midway between its early and late arrival.
# The stage's session loads both corners and gives the port its assumed
# driving cell, so each corner's arrivals are read from the timer's paths
# by corner, and the driving cell's delay (the arrival at the port net's
# loads) is taken off. That also takes off the pin net's wire, which the
# views keep: 0.2 ps for clk and 4.1 ps for pclk on run r18's layout. The
# file only defines; the ECO stage (flow/eco.tcl)
# calls ::trunk_trim.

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

# midway between the early and the late arrival of a pin's rising edge at
# each corner, as a dict from corner name to ps (the constraints' unit)
proc ::corner_midways {pin} {
  # the property brings the timer's arrivals up to date after a swap
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach min_max {min max} {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      set corner [lindex [$path tag] 1]
      set value [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrivals $corner $min_max]
          || ($min_max eq "max" && $value > [dict get $arrivals $corner $min_max])
          || ($min_max eq "min" && $value < [dict get $arrivals $corner $min_max])} {
        dict set arrivals $corner $min_max $value
      }
    }
    $paths finish
  }
  set midways {}
  foreach corner $::env(CORNERS) {
    if {![dict exists $arrivals $corner min] || ![dict exists $arrivals $corner max]} {
      error "trunk_trim: no arrival at [get_full_name $pin] at corner $corner"
    }
    dict set midways $corner [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2.0}]
  }
  return $midways
}

# mean latency of the pins from the clock's port at the slow and the fast
# corner (ps): each pin's midway less the port's driving cell, which is the
# midway at the port net's first load
proc ::mean_arrivals {clock pins} {
  set loads [lmap pin [get_pins -of_objects [get_nets $clock]] { if {[get_property $pin direction] ne "input"} continue; set pin }]
  if {[llength $loads] == 0} {
    error "trunk_trim: the $clock port drives no load"
  }
  set source [::corner_midways [lindex $loads 0]]
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set midways [::corner_midways $pin]
    set slow [expr {$slow + [dict get $midways slow] - [dict get $source slow]}]
    set fast [expr {$fast + [dict get $midways fast] - [dict get $source fast]}]
  }
  set count [llength $pins]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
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
proc ::trunk_trim {clock slow_target fast_target} {
  set pins [::port_register_pins $clock]
  if {[llength $pins] == 0} {
    error "trunk_trim: no port registers on $clock"
  }
  lassign [::mean_arrivals $clock $pins] slow fast
  set error [expr {max(abs($slow - $slow_target), abs($fast - $fast_target))}]
  puts [format "trunk_trim: %s, %d port registers, slow %.1f ps (target %.1f), fast %.1f ps (target %.1f)" \
    $clock [llength $pins] $slow $slow_target $fast $fast_target]
  if {abs($slow - $slow_target) >= abs($fast - $fast_target)} {
    set flavour [expr {$slow < $slow_target ? "R" : "SL"}]
  } else {
    set flavour [expr {$fast < $fast_target ? "R" : "SL"}]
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
    lassign [::mean_arrivals $clock $pins] new_slow new_fast
    set new_error [expr {max(abs($new_slow - $slow_target), abs($new_fast - $fast_target))}]
    if {$new_error >= $error} {
      foreach item $done {
        lassign $item inst master
        ::vt_replace $inst $master
      }
      break
    }
    incr swapped [llength $done]
    set slow $new_slow
    set fast $new_fast
    set error $new_error
  }
  puts [format "trunk_trim: %s, %d trunk cells to %sVT, slow %.1f ps, fast %.1f ps" $clock $swapped $flavour $slow $fast]
  return [list $slow $fast]
}
