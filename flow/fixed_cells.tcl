# PORT BUFFERS AND SPARE GROUPS
# flow/fixed_cells.py finds the free sites on a snapshot of the cut rows and
# writes the commands below, which build and fix the cells. Both kinds are
# FIRM, so that no placement or repair moves them, and the port buffers and
# the combinational spares are dont_touch, so that remove_buffers and timing
# repair keep them. Spare flip-flops and clock gates stay free of dont_touch,
# which stops the tree builder (ODB-0370).
set block [ord::get_db_block]

proc ::fixed_cell {name master_name x y orientation} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "fixed_cells: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst == "NULL"} {
    error "fixed_cells: $name exists already"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# The port's net keeps only the buffer, and the buffer takes every other
# pin of it. That short net at the pin is dont_touch, so that hold and
# repair buffers go behind the buffer.
proc ::port_buffer {port_name name master_name x y orientation} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $block $port_name]
    $port connect $port_net
  }
  set inst [::fixed_cell $name $master_name $x $y $orientation]
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $port_net
  }
  lappend ::fixed_dont_touch $inst $port_net
}

# Every input pin of the group is tied to the group's TIELO, and every
# output is left open.
proc ::spare_group {group members} {
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block "${group}_low"]
  foreach member $members {
    lassign $member role master_name x y orientation
    set inst [::fixed_cell "${group}_$role" $master_name $x $y $orientation]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie_low" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    if {![regexp {^(SDF|ICG)} $master_name]} {
      lappend ::fixed_dont_touch $inst
    }
  }
}

# TAPS IN THE HOLD-BUFFER ROOM
# The tap grid can put a tap inside a macro's hold-buffer room, which the
# detailed placer takes as outside the rows (DPL-0033). Such a tap is
# removed only where the row's end cap, itself a tap, stands within 2 um
# and keeps the row's tap spacing.
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lappend taps $inst
  }
}
set removed 0
foreach blockage [$block getBlockages] {
  set room [$blockage getBBox]
  foreach tap $taps {
    set box [$tap getBBox]
    if {[$box xMax] <= [$room xMin] || [$box xMin] >= [$room xMax] || [$box yMax] <= [$room yMin] || [$box yMin] >= [$room yMax]} {
      continue
    }
    set covered 0
    foreach other $taps {
      set other_box [$other getBBox]
      if {$other ne $tap && [$other_box yMin] == [$box yMin] && abs([$other_box xMin] - [$box xMin]) <= 2 * $dbu
          && ([$other_box xMax] <= [$room xMin] || [$other_box xMin] >= [$room xMax])} {
        set covered 1
      }
    }
    if {!$covered} {
      error "fixed_cells: tap [$tap getName] lies in the hold-buffer room with no tap within 2 um"
    }
    odb::dbInst_destroy $tap
    set taps [lsearch -all -inline -not -exact $taps $tap]
    incr removed
  }
}
puts "fixed_cells: $removed taps removed from the hold-buffer room"

set snapshot $::env(OBJECTS_DIR)/fixed_cells_query.odb
set plan $::env(OBJECTS_DIR)/fixed_cells_plan.tcl
write_db $snapshot
exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(MPR_ROOT)/flow/fixed_cells.py $snapshot $plan >@ stdout 2>@ stderr
set ::fixed_dont_touch {}
source $plan

# global_connect skips dont_touch cells, so their supplies are joined first.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach object $::fixed_dont_touch {
  $object setDoNotTouch 1
}
