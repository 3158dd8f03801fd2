# SCAN ORDER ON THE BUILT TREE
# Placement stitched each chain by location, before the tree existed, so a
# scan hop often ran from a flip-flop clocked early to one clocked late and
# needed hold buffers. Here each chain keeps its flip-flops, but they are
# taken leaf net by leaf net, from the latest clock arrival to the earliest.
# A hop between leaves then runs from a later leaf to an earlier one, or
# within the few picoseconds of the window below.
package require json
source $::env(MPR_ROOT)/flow/scan_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arrival_window 3.0        ;# ps, a hop may reach a leaf this much later

set stream [open [file join $::env(RESULTS_DIR) chains.json]]
set description [json::json2dict [read $stream]]
close $stream

# the leaf net's mean clock arrival, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
set ::scan_leaf_arrival [dict create]
proc ::leaf_arrival {net} {
  global scan_leaf_arrival
  if {![dict exists $scan_leaf_arrival [$net getName]]} {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "scan_order: no clock arrival on leaf net [$net getName]"
    }
    dict set scan_leaf_arrival [$net getName] [expr {$total / $count}]
  }
  return [dict get $scan_leaf_arrival [$net getName]]
}

# UNITS BY LEAF
# A synchroniser's first stage stays directly ahead of its second stage.
set first_stage {(^|[/.])stage1(\[[0-9]+\])?(\$|$)}
set chains [dict create]
set before [dict create]
set pairs 0
foreach chain [dict get $description chains] {
  set index [dict get $chain chain]
  set flops [lmap name [dict get $chain flops] { string map {[ \\[ ] \\]} $name }]
  dict set before $index [dict create clock [dict get $chain clock] flops $flops]
  set leaves [dict create]
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set name [lindex $flops $position]
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "scan_order: chain $index names $name, which is not in the block"
    }
    set members [list $name]
    if {[regexp $first_stage [string map {\\[ [ \\] ]} $name]]} {
      incr position
      lappend members [lindex $flops $position]
      incr pairs
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] [list {*}[$inst getLocation] $members]
  }

  # leaves from late to early; among those within the window of the latest
  # left, the nearest comes next
  set remaining [dict keys $leaves]
  set order {}
  set here [list 0 [lindex [[$block getDieArea] yMax]]]
  while {[llength $remaining] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap name $remaining { ::leaf_arrival [$block findNet $name] }]]
    set best ""
    foreach name $remaining {
      if {[::leaf_arrival [$block findNet $name]] < $latest - $arrival_window} {
        continue
      }
      set distance [tcl::mathfunc::min {*}[lmap unit [dict get $leaves $name] {
        expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}
      }]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $name $distance]
      }
    }
    set name [lindex $best 0]
    set remaining [lsearch -all -inline -not -exact $remaining $name]

    # within a leaf, the nearest unit next
    set units [dict get $leaves $name]
    while {[llength $units] > 0} {
      set nearest 0
      set nearest_distance ""
      for {set candidate 0} {$candidate < [llength $units]} {incr candidate} {
        set unit [lindex $units $candidate]
        set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $candidate
          set nearest_distance $distance
        }
      }
      set unit [lindex $units $nearest]
      set units [lreplace $units $nearest $nearest]
      lappend order {*}[lindex $unit 2]
      set here [lrange $unit 0 1]
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan_order: chain $index has [llength $flops] flip-flops, the new order [llength $order]"
  }
  dict set chains $index [dict create clock [dict get $chain clock] flops $order]
}
unset_case_analysis [get_ports scan_en]
if {$pairs == 0} {
  error "scan_order: no synchroniser first stages (stage1) found"
}

# RESTITCH
# Scan inputs move to their new source. Repair buffers that served only
# scan inputs lose their loads and go.
set old_nets {}
dict for {index chain} $chains {
  set first [$block findInst [lindex [dict get $before $index flops] 0]]
  set previous_net [[$first findITerm SI] getNet]
  set heads($index) $previous_net
}
dict for {index chain} $chains {
  set previous_net $heads($index)
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SI]
    lappend old_nets [[$scan_data getNet] getName]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer == "NULL"} {
    error "scan_order: no scan_out_buffer_$index"
  }
  set buffer_input [$buffer findITerm A]
  lappend old_nets [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $previous_net
}
# The dead buffers go through remove_buffers, which keeps the resizer's
# list of drivers current. Destroyed in the database alone, they left stale
# pins in that list, and the next repair_design took a new buffer's input
# for a driver and stopped with ORD-2018.
proc ::scan_dead_buffers {names} {
  set block [ord::get_db_block]
  set dead {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        error "scan_order: [$inst getName] drives nothing after the restitch and is not a repair buffer"
      }
      lappend dead [$inst getName]
    }
  }
  return [lsort -unique $dead]
}

set removed 0
set dead [::scan_dead_buffers $old_nets]
while {[llength $dead] > 0} {
  set inputs [lmap name $dead { [[[$block findInst $name] findITerm A] getNet] getName }]
  estimate_parasitics -placement
  remove_buffers {*}$dead
  foreach name $dead {
    if {[$block findInst $name] != "NULL"} {
      error "scan_order: remove_buffers kept $name"
    }
  }
  incr removed [llength $dead]
  set dead [::scan_dead_buffers $inputs]
}
global_connect

scan_write_chains $block $chains [file join $::env(RESULTS_DIR) 4_chains.json]
puts "scan_order: before, by location"
scan_report_chains $block $before
puts "scan_order: after, by leaf arrival"
scan_report_chains $block $chains
puts "scan_order: [dict size $::scan_leaf_arrival] leaf nets, $pairs synchroniser pairs kept together, $removed repair buffers left without loads removed"
