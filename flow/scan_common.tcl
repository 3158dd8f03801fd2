# Remove the cells that drove a net which lost its last load.
proc ::scan_remove_dead_drivers { net } {
  if { [$net getBTermCount] > 0 } {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    return
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
        return
      }
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Write the chain description. Every SDFH has only QN, so a bit is
# inverted once per flip-flop between scan_in and scan_out.
proc ::scan_write_chains { block chains chains_file } {
  set stream [open $chains_file w]
  puts $stream "{\n  \"design\": \"[$block getName]\",\n  \"chains\": \["
  set separator ""
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set names [lmap name $flops { string map {\\ \\\\ \" \\\"} [string map {\\[ [ \\] ]} $name] }]
    puts -nonewline $stream "$separator    {\"chain\": $index, \"clock\": \"[dict get $chain clock]\", "
    puts -nonewline $stream "\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", "
    puts -nonewline $stream "\"length\": [llength $flops], \"inversions\": [llength $flops],\n     \"flops\": \[\n"
    puts -nonewline $stream "       \"[join $names "\",\n       \""]\"\]}"
    set separator ",\n"
  }
  puts $stream "\n  \]\n}"
  close $stream
}

# Print each chain's length and its wire between flip-flops.
proc ::scan_report_chains { block chains } {
  set microns [$block getDbUnitsPerMicron]
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set wire 0
    set last ""
    foreach name $flops {
      set location [[$block findInst $name] getLocation]
      if { $last ne "" } {
        set wire [expr { $wire + abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1]) }]
      }
      set last $location
    }
    puts [format "scan: chain %d  %-4s  %5d flip-flops  %8.0f um between flip-flops" \
      $index [dict get $chain clock] [llength $flops] [expr { $wire / double($microns) }]]
  }
}
