# CLOCK GATES SPLIT BY LOCATION
# A lane's registers are spread over the block: its first stages sit beside
# the sequencer in the west, the rest in the lane's row in the east. Behind
# one clock gate, the tree below it then spans the block, and its far leaves
# were clocked up to 120 ps after its near ones. Each gate is therefore
# copied once for each compact group of its registers, by halving the group
# across its longer side until it spans at most gate_span, and each copy is
# placed at its group's centre. A group of fewer than twice gate_group
# registers is not halved: at 16, groups of 24 registers kept spans of up
# to 106 um, and the tree's leaves below them up to 74 um (run r09), where
# one leaf's clock slew was 65 ps at TT against the limit of 60. Every copy takes the same clock, enable and
# test enable, so the logic is unchanged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Span and smallest group are the outline's: 50 um and 6 registers in the
# tall outline (run r09). In the wide outline a copy of 9 registers at
# 50 um took a lane's first stages both in a channel and under the macro
# band, and its tree was the latest of the block.
package require json
set handle [open $::env(MPR_OUTLINE)]
set outline [json::json2dict [read $handle]]
close $handle
set gate_span [expr {[dict get $outline clock_gate_span_um] * $dbu}]   ;# width plus height of a group
set gate_group [dict get $outline clock_gate_group]                    ;# registers a group keeps at least

proc ::split_sinks {sinks span smallest} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2 * $smallest} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $smallest] \
                 [::split_sinks [lrange $sorted $half end] $span $smallest]]
}

set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro_sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      incr macro_sinks [[[$iterm getInst] getMaster] isBlock]
    }
  }
  # SRAM gates stay single; flow/post_cts.tcl places them
  if {[llength $sinks] == 0 || $macro_sinks > 0} {
    continue
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [::split_sinks $sinks $gate_span $gate_group]]
  incr gates

  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
  puts [format "clock_gates: %s, %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
global_connect
puts "clock_gates: $copies copies added to $gates clock gates"
