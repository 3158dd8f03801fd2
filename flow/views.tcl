source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
if {[llength $corner] != 1} {
  error "views: one corner a session, not $corner"
}
if {[llength $mode] != 1 || [llength $::env(VIEW_SDC)] == 0 || $step ni {ports model}} {
  error "views: one mode a session with its constraints, not '$mode' with '$::env(VIEW_SDC)' in step '$step'"
}
set first_corner [expr {$corner eq [lindex $::env(VIEW_CORNERS) 0]}]
set spef $views/mpr_$corner.spef
set slews $::env(OBJECTS_DIR)/views_slews_$corner.tcl
set ::clock_tree_built 1

proc report_worst_hold {label} {
  puts "views: worst hold, $label"
  report_worst_slack -min -digits 2
  report_checks -path_delay min -group_path_count 5 -format end -digits 2
  report_checks -path_delay min -fields {slew capacitance input_pin} -digits 2
}

# The scan flip-flops and scan_out ports that a net reaches through
# buffers and inverters, with the inverters on the way.
proc scan_next {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item current inverters
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets [list $next [expr {$inverters + [string match INV* $master]}]]
        }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverters]
      }
    }
  }
  return $found
}

proc latency_figures {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d %.1f %.1f %.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

if {$step eq "ports"} {
  # PARASITICS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # CONSTRAINTS AS SIGNED OFF
  # The worst hold is printed after each file, which shows the functional
  # mode with scan_en free and then held low.
  set loaded 0
  foreach sdc $::env(VIEW_SDC) {
    source $::env(MPR_ROOT)/$sdc
    if {!$loaded} {
      read_spef $spef
      set loaded 1
    }
    report_worst_hold "$mode $corner, sign-off port drivers, after $sdc"
  }

  # PORT SLEWS
  # The models see each input's slew from the assumed driver, but not the
  # driver's delay.
  set stream [open $slews w]
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $stream [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side \
          [get_property $port slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  close $stream

  # SCAN CHAINS
  # Each chain is followed from its scan_in port through the SI pins, and
  # through the buffers and inverters that repair put on it, to its
  # scan_out port.
  if {$first_corner} {
    set block [ord::get_db_block]
    set register_clock {}
    foreach clock {clk pclk} {
      foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set register_clock [[sta::sta_to_db_inst $cell] getName] $clock
      }
    }
    set report [open $views/mpr_chains.rpt w]
    puts $report "# chain scan_in scan_out clock flops inversions"
    set index 0
    while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
      set net [$port getNet]
      set flops 0
      set inversions 0
      set clocks {}
      set end ""
      while {$end eq ""} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
          error "views: chain $index branches or ends after $flops flip-flops ([llength $next] loads)"
        }
        lassign [lindex $next 0] kind object inverters
        incr inversions $inverters
        if {$kind eq "port"} {
          set end $object
        } else {
          incr flops
          incr inversions
          dict set clocks [dict get $register_clock [$object getName]] 1
          set net [[$object findITerm QN] getNet]
        }
      }
      puts $report "$index scan_in\[$index\] $end [join [dict keys $clocks] ,] $flops $inversions"
      incr index
    }
    close $report
    puts "views: scan chains"
    puts [exec cat $views/mpr_chains.rpt]

    # ABSTRACT AND NETLIST
    write_abstract_lef -bloat_occupied_layers $views/mpr.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/mpr.v
  }
} else {
  # CONSTRAINTS WITHOUT PORT DRIVERS AND LOADS
  # write_timing_model counts an input's driving cell into every arc from
  # that port, clock included, and an output's load into its
  # clock-to-output table before the die adds its own. So the model is
  # written from the mode's constraints without set_driving_cell and
  # set_load, with only the drivers' slews.
  set removed {}
  set loaded 0
  foreach sdc $::env(VIEW_SDC) {
    set stream [open $::env(MPR_ROOT)/$sdc]
    set lines [split [read $stream] "\n"]
    close $stream
    lappend removed {*}[lsearch -all -inline -regexp $lines {^\s*(set_driving_cell|set_load)\s}]
    set bare $::env(OBJECTS_DIR)/views_${mode}_${corner}_$loaded.sdc
    set stream [open $bare w]
    puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}] "\n"]
    close $stream
    source $bare
    if {!$loaded} {
      read_spef $spef
    }
    incr loaded
    report_worst_hold "$mode $corner, ideal port edges, after $sdc"
  }

  # HAND-OFF CONSTRAINTS
  # The drivers and loads are added back as written.
  if {$first_corner} {
    write_sdc -no_timestamp $views/mpr_$mode.sdc
    set stream [open $views/mpr_$mode.sdc a]
    puts $stream [join $removed "\n"]
    close $stream
  }

  # TIMING MODEL
  # Only the modes in VIEW_MODELS get one. In shift, OpenSTA passes no
  # clock edge through a clock gate whose SE is held high, so a shift model
  # would drop every port whose register sits behind a gate. The
  # functional model already holds the scan ports, since the kit's SI
  # checks do not depend on SE.
  source $slews
  report_worst_hold "$mode $corner, port slews of the assumed drivers"
  report_worst_slack -max -digits 2
  if {$mode in $::env(VIEW_MODELS)} {
    write_timing_model -library_name mpr_${mode}_$corner -cell_name mpr $views/mpr_${mode}_$corner.lib
  }

  # CLOCK INSERTION
  # Latency of each flip-flop's clock pin from the clock port, with the
  # assumed driver's slew, midway between its early and late arrival. Port
  # registers are the flip-flops that a functional port reaches or that
  # reach one. Scan ports are left out.
  if {$mode eq "func"} {
    set functional_inputs {}
    foreach port [all_inputs -no_clocks] {
      if {![string match scan_* [get_full_name $port]]} {
        lappend functional_inputs $port
      }
    }
    set functional_outputs {}
    foreach port [all_outputs] {
      if {![string match scan_* [get_full_name $port]]} {
        lappend functional_outputs $port
      }
    }
    set port_cells {}
    foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $functional_outputs -startpoints_only -flat] {
      if {[string first / [get_full_name $pin]] >= 0} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }

    set report [open $views/mpr_clocks_$corner.rpt w]
    puts $report "# clock set count min mean max (ps), and the pin's rise and fall slew, corner $corner"
    foreach clock {clk pclk} {
      set all {}
      set ports {}
      foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
          continue
        }
        lappend all $pin
        if {[dict exists $port_cells [get_full_name $cell]]} {
          lappend ports $pin
        }
      }
      puts $report "$clock registers [latency_figures $all]"
      puts $report "$clock port_registers [latency_figures $ports]"
      set port [get_ports $clock]
      puts $report [format "%s pin_slew %.1f %.1f" $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    close $report
    puts "views: clock insertion at $corner"
    puts [exec cat $views/mpr_clocks_$corner.rpt]
  }
}
