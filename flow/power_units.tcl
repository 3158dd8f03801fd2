read_db $::env(POWER_UNITS_ODB)
set block [ord::get_db_block]
set out $::env(POWER_UNITS_OUT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# CLOCK GATE ABOVE EACH FLIP-FLOP
# Followed up through buffers and inverters to the first clock gate, or to
# the port.
set stream [open $out/flops.tsv w]
puts $stream "instance\tgate"
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gate -
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    if {![repeater $cell]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  puts $stream "[$inst getName]\t$gate"
}
close $stream

# CLOCK NETWORK CELLS
# Buffers and inverters that drive a clock net, outside the units' gates.
set stream [open $out/clock_cells.tsv w]
puts $stream "instance"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver != "NULL" && [repeater [$driver getInst]]} {
    puts $stream [[$driver getInst] getName]
  }
}
close $stream

# HOLD CELLS BY PATH CLASS
# A hold cell's path is followed down through repeaters to its endpoints
# and up to its start: an SRAM pin at the end makes it a macro input path,
# an input port at the start an input port path.
set stream [open $out/hold_cells.tsv w]
puts $stream "instance\tclass"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    continue
  }
  set class internal
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set class macro_input
      } elseif {[repeater $load]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {$class eq "internal"} {
    set net [[$inst findITerm A] getNet]
    while {$net != "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        set class input_port
        break
      }
      set driver [driver_of $net]
      if {$driver == "NULL" || ![repeater [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  puts $stream "$name\t$class"
}
close $stream
puts "power_units: flops.tsv, clock_cells.tsv and hold_cells.tsv written to $out"
