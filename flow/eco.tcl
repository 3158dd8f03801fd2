source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The routed block is timed on the constraints as committed and on the
# final report's extraction, read for each corner. The parasitics come
# first, since the constraints count the port budgets from the tree's mean
# arrival, which the timer takes when they are read.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
source $::env(MPR_ROOT)/flow/report_timing.tcl

# THRESHOLD-VOLTAGE SWAPS
# The kit's LVT, RVT and SLVT cells share footprint, pins and wiring
# (only their implant layers differ), so a cell swapped between them keeps
# its place and every wire, and the extracted parasitics stay exact. The
# stage first balances the clock groups and repairs hold this way, and
# only what remains goes to the buffer repair and the router below, whose
# incremental runs stopped with DRT-1231 on scan-enable pins in runs r06
# and r09 (the second time on a second pin after a retry). At SS an RVT
# cell is about 30% slower than its LVT twin (BUFx2 24.8 against 31.6 ps,
# SDFHx1 60.3 against 80.4 ps at 10 ps and 2.9 fF) and an SLVT cell about
# 15% faster (20.8 ps, 49.1 ps); at FF the steps are about a third as
# large.
set db [ord::get_db]
if {[$db findMaster BUFx2_ASAP7_75t_R] == "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if {[llength [get_lib_cells */BUFx2_ASAP7_75t_R]] != [llength $::env(CORNERS)]} {
  error "eco: the RVT cells have no timing at every corner (ASAP7_USE_VT must name RVT for this stage)"
}

# the twin of an LVT cell in another flavour (R or SL), or "" if none.
# The port buffers are dont_touch and keep their cells.
proc ::vt_twin {inst flavour} {
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$flavour" twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] == "NULL" || [llength [get_lib_cells */$twin]] == 0} {
    return ""
  }
  return $twin
}

# The swap goes through the timer (replace_cell), which keeps its graph
# and every corner's cell up to date; swapping the master in the database
# alone left the timer's setup reading at -1.1 ns in a trial on run r09.
set ::vt_swaps {}
proc ::vt_replace {inst twin} {
  lappend ::vt_swaps [list [$inst getName] [[$inst getMaster] getName] $twin]
  replace_cell [sta::find_instance [$inst getName]] $twin
}

proc ::vt_swap {inst flavour} {
  set twin [::vt_twin $inst $flavour]
  if {$twin eq ""} {
    return 0
  }
  ::vt_replace $inst $twin
  return 1
}

# Clock cells that only one group uses: the chain of single-load buffers
# ahead of its entry pin, the clock gate, and the buffers below the gate
# that drive only buffers. Leaf buffers, which drive the flip-flops, come
# last and only for SLVT, so that no leaf's clock slew grows.
proc ::group_cells {pin} {
  set upstream {}
  set net [$pin getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver == "NULL" || $loads != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend upstream [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set inner {}
  set leaves {}
  set entry [$pin getInst]
  set outputs {}
  if {[string match ICG* [[$entry getMaster] getName]]} {
    lappend inner $entry
    lappend outputs [[$entry findITerm GCLK] getNet]
  } elseif {[llength [::flops_below [[$entry findITerm Y] getNet]]] == 0} {
    lappend inner $entry
  } else {
    lappend outputs [[$entry findITerm A] getNet]
  }
  while {[llength $outputs] > 0} {
    set outputs [lassign $outputs net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [::dummy_load $inst]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      set drives_flops 0
      foreach load [$below getITerms] {
        if {![$load isOutputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lappend leaves $inst
      } else {
        lappend inner $inst
        lappend outputs $below
      }
    }
  }
  return [list [concat $upstream $inner] [concat $upstream $inner $leaves]]
}

# VIOLATIONS BEFORE THE SWAPS
# The worst slacks are taken from path searches: after hundreds of swaps
# the timer's running worst setup slack read -1.0 ns in trials on run
# r09's layout, where every path group's worst path met setup by 47 ps or
# more.
proc ::worst_slack {kind} {
  set worst 1.0
  foreach end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  return $worst
}

# Setup is judged and repaired as func signs it off, with scan_en held
# low: with scan_en free, the core clock also times scan_en into the
# clock gates' test enables, which only shift mode uses (at 10 ns). Hold is
# judged with scan_en free, which covers the shift paths too.
proc ::eco_violations {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [::worst_slack max]
  unset_case_analysis [get_ports scan_en]
  set hold [::worst_slack min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $electrical]
  return [list $setup $hold $electrical]
}
lassign [::eco_violations "extracted layout"] setup hold electrical

# CLOCK GROUPS BY SWAPS
# Groups below the middle of the spread by more than the tolerance take one
# RVT swap a round, groups above it one SLVT swap, nearest the entry pin
# first, until every group is within the tolerance or has no cell left.
# The swaps run only when the groups spread further than swap_spread_limit.
# Each swap moves the skew of every path through its group, and on run
# r16's layout 285 swaps took a spread of 34.2 ps, already inside the
# 50 ps skew budget, to 16.6 ps and setup from +6.2 to -6.6 ps.
source $::env(MPR_ROOT)/flow/clock_balance.tcl
source $::env(MPR_ROOT)/flow/trunk_trim.tcl
set swap_tolerance 4.0             ;# ps, about half an SLVT step
set swap_spread_limit 40.0         ;# ps
set_case_analysis 0 [get_ports scan_en]
set clock_groups [::clock_groups]
set slow_cells {}
set fast_cells {}
foreach group $clock_groups {
  lassign [::group_cells [lindex $group 0]] slow fast
  lappend slow_cells $slow
  lappend fast_cells $fast
}
::balance_report "eco, extracted, before the swaps" $clock_groups
set group_means [lmap group $clock_groups { ::group_arrival [lindex $group 1] }]
set spread [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
set swap_rounds [expr {$spread > $swap_spread_limit ? 12 : 0}]
set clock_swaps 0
set round 0
for {} {$round < $swap_rounds} {incr round} {
  set means [lmap group $clock_groups { ::group_arrival [lindex $group 1] }]
  set middle [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2.0}]
  set swapped 0
  for {set index 0} {$index < [llength $clock_groups]} {incr index} {
    set mean [lindex $means $index]
    if {$mean < $middle - $swap_tolerance} {
      set list slow_cells
      set flavour R
    } elseif {$mean > $middle + $swap_tolerance} {
      set list fast_cells
      set flavour SL
    } else {
      continue
    }
    set cells [lindex [set $list] $index]
    while {[llength $cells] > 0} {
      set cells [lassign $cells inst]
      if {[::vt_swap $inst $flavour]} {
        incr swapped
        break
      }
    }
    lset $list $index $cells
  }
  incr clock_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
::balance_report "eco, after $clock_swaps clock cell swaps in $round rounds" $clock_groups

# PORT REGISTER INSERTION BY SWAPS
# The tall outline's targets are release 1.2's port registers in its views'
# clock reports, at SS and FF (integration notes, Clocks), on the same
# measure. The wide outline has none (null) and keeps its own insertion.
package require json
set handle [open $::env(MPR_OUTLINE)]
set trunk_targets [dict get [json::json2dict [read $handle]] insertion_targets_ps]
close $handle
if {$trunk_targets eq "null"} {
  puts "eco: no port register insertion targets for this outline"
  set trunk_targets {}
}
foreach {clock targets} $trunk_targets {
  ::trunk_trim $clock {*}$targets
}
unset_case_analysis [get_ports scan_en]
# the port budgets again, from the new mean arrival
source $::env(MPR_ROOT)/constraints/mpr.sdc

# HOLD BY SWAPS
# Each path that misses hold by less than swap_hold_margin swaps one LVT
# cell of its data path (the launching flip-flop included) to RVT a round,
# the one with the most setup slack, if that is at least
# swap_setup_needed. An SLVT cell goes back to LVT first.
set swap_hold_margin 3.0           ;# ps
set swap_setup_needed 50.0         ;# ps
set hold_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $swap_hold_margin -group_path_count 2000 -endpoint_path_count 1]
  # pin names first: a path end is gone once the timing is asked again
  set paths {}
  foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend paths $names
  }
  set swapped 0
  foreach names $paths {
    set best ""
    set best_slack $swap_setup_needed
    foreach name [lrange $names 1 end] {
      set pin [sta::find_pin $name]
      if {[string first / $name] < 0 || $pin eq "NULL" || $pin eq ""} {
        break
      }
      set dbinst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$dbinst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell_master [[$dbinst getMaster] getName]
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match ICG* $cell_master]} {
        break
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack && ![$dbinst isDoNotTouch] && ([::vt_twin $dbinst R] ne "" || [string match *_ASAP7_75t_SL $cell_master])} {
        set best $dbinst
        set best_slack $slack
      }
      if {[string match SDFH* $cell_master]} {
        break
      }
    }
    if {$best ne ""} {
      set cell_master [[$best getMaster] getName]
      if {[string match *_ASAP7_75t_SL $cell_master]} {
        ::vt_replace $best [string map {_ASAP7_75t_SL _ASAP7_75t_L} $cell_master]
        incr swapped
      } elseif {[::vt_swap $best R]} {
        incr swapped
      }
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
# SLEW BY SWAPS
# The driver of each net with a pin over its slew limit goes one flavour
# faster (LVT to SLVT, RVT to LVT), which keeps its wires. In run r16 the
# violations were 16 to 27 pins of one scan-enable net, 2% to 5% over.
proc ::slew_violators {} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    return {}
  }
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "eco: $count slew violations, but no violating pin read from the report"
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [::slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: slew violation on $name, which the timer does not find"
    }
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set driver [::net_driver [$iterm getNet]]
    if {$driver != "NULL"} {
      dict set drivers [$driver getName] $driver
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set cell_master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $cell_master] && ![$inst isDoNotTouch]} {
      ::vt_replace $inst [string map {_ASAP7_75t_R _ASAP7_75t_L} $cell_master]
      incr swapped
    } elseif {[::vt_swap $inst SL]} {
      incr swapped
    }
  }
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

puts "eco: $clock_swaps clock cells, $slew_swaps slew drivers and $hold_swaps data-path cells swapped, [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]] hold paths still below zero"
set swap_report [open $::env(REPORTS_DIR)/eco_vt_swaps.rpt w]
foreach swap $::vt_swaps {
  puts $swap_report [join $swap "  "]
}
close $swap_report
lassign [::eco_violations "after the swaps"] setup hold electrical

# CLOCK GROUPS STILL EARLY
# When the groups still spread further than swap_spread_limit, a group
# early by more than twice the buffer tolerance gets a chain of buffers
# ahead of its gate or buffer, its
# length taken from the shortfall and the extracted delays of a BUFx2:
# about 15 ps for the first ahead of a gate or BUFx12, about 20 ps for
# each further one (run r06's extracted chains; trials on run r08's tree).
# The timer has no parasitics for the new nets and times them short until
# the final report extracts them.
set balance_first 15.0             ;# ps
set balance_step 20.0              ;# ps
set_case_analysis 0 [get_ports scan_en]
set group_means [lmap group $clock_groups { ::group_arrival [lindex $group 1] }]
set latest [tcl::mathfunc::max {*}$group_means]
set balance {}
set balance_buffers 0
set spread [expr {$latest - [tcl::mathfunc::min {*}$group_means]}]
foreach group $clock_groups mean $group_means {
  set shortfall [expr {$latest - $mean}]
  if {$spread <= $swap_spread_limit || $shortfall <= 2 * $::balance_tolerance} {
    continue
  }
  set count 0
  while {$shortfall > $::balance_tolerance} {
    set shortfall [expr {$shortfall - ($count == 0 ? $balance_first : $balance_step)}]
    incr count
  }
  lappend balance [list [lindex $group 0] $count]
  incr balance_buffers $count
}
unset_case_analysis [get_ports scan_en]
puts [format "eco: clock groups %.1f to %.1f ps, %d groups early by more than %.0f ps, %d buffers" \
  [tcl::mathfunc::min {*}$group_means] $latest [llength $balance] [expr {2 * $::balance_tolerance}] $balance_buffers]

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $balance] == 0} {
  puts "eco: nothing left for the router, the block is passed on with [llength $::vt_swaps] cells swapped in place"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# NETS BEFORE THE REPAIR
# A net's signature holds its pins and their cells' masters and places, so
# a net whose signature changes needs new wires.
# Every net of a swapped cell is routed again, twins of another threshold
# voltage too: run r26's first ECO stage kept the wires of a hold cell
# swapped from LVT to SLVT, and sign-off found both its nets open.
proc ::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

array set signature {}
array set master {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature([$net getName]) [::net_signature $net]
  }
}
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set cell [[ord::get_db] findMaster $::balance_cell]
set added 0
foreach item $balance {
  lassign $item pin count
  set inst [$pin getInst]
  for {set i 0} {$i < $count} {incr i} {
    set upstream [$pin getNet]
    set buffer [odb::dbInst_create $block $cell "clock_balance_eco_$added"]
    set net [odb::dbNet_create $block "clock_balance_eco_net_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
if {$added > 0} {
  set_case_analysis 0 [get_ports scan_en]
  ::balance_report "eco, $added buffers, new nets unextracted" $clock_groups
  unset_case_analysis [get_ports scan_en]
}
if {$electrical > 0} {
  repair_design_helper
}

# Small margins, so that only the last violations change. On the wide
# outline's routed block the resizer's cell swaps crashed in the global
# router's net callbacks (signal 11, run r25) unless the router is in its
# incremental mode. Setup is repaired on placement estimates, which showed
# the extracted miss where the global routes did not. Hold is repaired on
# the extraction, read again: on placement estimates it found 294 hold
# misses where the extraction had none. The final report extracts the
# result again.
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
# Hold is repaired only where it misses: buffers added for the margin
# alone brought 40 nets to the patch router, one of whose wires broke M3
# corner spacing at sign-off (run r25).
if {[::worst_slack min] < 0} {
  repair_timing -hold -hold_margin 5 -verbose
}
global_route -end_incremental

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master($name)] && $master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net needs new wires when its pins or their cells changed. The stock
# incremental router reworked the whole die for them (run r16: 26 changed
# nets, 941 violations and 43 minutes in its first iteration) and in runs
# r06 and r09 stopped with DRT-1231 on untouched scan-enable pins, so the
# changed nets are routed by eco/route_patch.py with every other wire
# held, as in the metal-only changes. Fill goes in first, around the new
# and resized cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master($name)] || $master($name) ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature($name)] || $signature($name) ne [::net_signature $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
puts "eco: $changed_cells new or resized cells, [llength $changed] nets to route again"
if {[llength $changed] == 0} {
  puts "eco: no net to route, the block is passed on with its cells swapped in place"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
set stream [open $::env(RESULTS_DIR)/patch_nets.txt w]
puts $stream [join $changed "\n"]
close $stream
write_db $::env(RESULTS_DIR)/6_patch_connected.odb
write_def $::env(RESULTS_DIR)/6_patch_connected.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
