source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# QUERIES
proc ::eco_fail {message} {
  error "eco: $message"
}

# a register by its RTL name, which the netlist keeps ahead of a '$' suffix
proc ::eco_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    ::eco_fail "[llength $found] registers are named $name, one expected"
  }
  return [lindex $found 0]
}

proc ::eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    ::eco_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc ::eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  ::eco_fail "[$inst getName] has no output"
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  ::eco_fail "net [$net getName] has no driving cell"
}

# input pins on a net, as {instance pin} pairs
proc ::eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# the registers that a net reaches through logic
proc ::eco_registers_reached {net} {
  set registers {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach load [::eco_loads $current] {
      set inst [lindex $load 0]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend queue [::eco_output $inst]
      }
    }
  }
  return [lsort -unique $registers]
}

# EPOCH STROBE NETS
# The stream reads the strobe through the gate that holds it low in core
# reset, and the swap-pending register drives an inverter for its true
# value, since the scan flip-flops have only QN.
set epoch_buffer [lindex [lindex [::eco_loads [[$block findBTerm prm_epoch] getNet]] 0] 0]
set epoch_loads [::eco_loads [::eco_output $epoch_buffer]]
if {[llength $epoch_loads] != 1} {
  ::eco_fail "the prm_epoch buffer has [llength $epoch_loads] loads, one expected"
}
set strobe [::eco_output [lindex [lindex $epoch_loads 0] 0]]

set pending_register [::eco_register u_stream/pending]
set pending_inverse [::eco_pin_net $pending_register QN]
set pending ""
foreach load [::eco_loads $pending_inverse] {
  if {[string match INV* [[[lindex $load 0] getMaster] getName]]} {
    set pending [::eco_output [lindex $load 0]]
  }
}
if {$pending == ""} {
  ::eco_fail "no inverter reads [$pending_register getName]/QN"
}

# The accepted strobe is the one gate that reads both the strobe and the
# pending register. Of the gates behind it, exactly two reach nothing but
# the epoch error counter: they give the epoch error of an incomplete
# record in both polarities, from the same inputs.
set taken_gates {}
foreach load [::eco_loads $strobe] {
  foreach other [::eco_loads $pending_inverse] {
    if {[lindex $load 0] eq [lindex $other 0]} {
      lappend taken_gates [lindex $load 0]
    }
  }
}
if {[llength $taken_gates] != 1} {
  ::eco_fail "[llength $taken_gates] gates read both the strobe and the pending register, one expected"
}
set strobe_taken [::eco_output [lindex $taken_gates 0]]

set incomplete_error ""
set incomplete_error_inverse ""
foreach load [::eco_loads $strobe_taken] {
  set gate [lindex $load 0]
  set reached [::eco_registers_reached [::eco_output $gate]]
  if {[llength $reached] == 0 || [llength [lsearch -all -inline -not -regexp $reached {^u_stream/epoch_count\\?\[}]] > 0} {
    continue
  }
  switch -glob [[$gate getMaster] getName] {
    OA21x* { set incomplete_error [::eco_output $gate]; set error_gate $gate }
    OAI21x* { set incomplete_error_inverse [::eco_output $gate]; set error_inverse_gate $gate }
    default { ::eco_fail "[$gate getName] reaches only the epoch counter but is [[$gate getMaster] getName]" }
  }
}
if {$incomplete_error == "" || $incomplete_error_inverse == ""} {
  ::eco_fail "the epoch error of an incomplete record was not found in both polarities"
}
foreach pin {A1 A2 B} {
  if {[::eco_pin_net $error_gate $pin] ne [::eco_pin_net $error_inverse_gate $pin]} {
    ::eco_fail "[$error_gate getName] and [$error_inverse_gate getName] differ at $pin"
  }
}

# ID READ NETS
# ID is the only register with bits above 23, so the read-data register
# of bit 27 loads exactly on a read of ID.
set read_bit0 [::eco_register {u_apb/prdata[0]}]
set read_bit1 [::eco_register {u_apb/prdata[1]}]
set id_read [::eco_pin_net [::eco_register {u_apb/prdata[27]}] D]
set read_bit0_next [::eco_pin_net $read_bit0 D]
set read_bit1_next [::eco_pin_net $read_bit1 D]

foreach name {strobe pending strobe_taken incomplete_error incomplete_error_inverse id_read read_bit0_next read_bit1_next} {
  puts "eco: $name is net [[set $name] getName]"
}

# SPARE GROUPS
# Each group is named by its tie cell, spare_N_tie_low, whose net holds
# every input of the group's unused cells low.
proc ::eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::eco_free {group kind} {
  set low [[$::block findNet spare_${group}_low] getName]
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match spare_${group}_${kind}* [$inst getName]]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] ne $low)} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}

# the group with the free cells, nearest in sum to the cells it joins
proc ::eco_nearest_group {kinds cells} {
  set best ""
  foreach tie [$::block getInsts] {
    if {![regexp {^spare_(\d+)_tie_low$} [$tie getName] match group]} {
      continue
    }
    set enough 1
    foreach {kind count} $kinds {
      if {[llength [::eco_free $group $kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [::eco_center $tie] x y
    set cost 0
    foreach cell $cells {
      lassign [::eco_center $cell] cell_x cell_y
      incr cost [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    }
    if {$best == "" || $cost < $best_cost} {
      set best $group
      set best_cost $cost
    }
  }
  if {$best == ""} {
    ::eco_fail "no spare group has $kinds free"
  }
  return $best
}

# CONNECTIONS
set changed_nets {}

# The spare cells and their tie nets are dont_touch, which odb enforces on
# every connection (ODB-0370), so the mark is lifted around the change and
# set again.
proc ::eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object != "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old != "NULL"} {
    lappend ::changed_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc ::eco_new_net {name} {
  if {[$::block findNet $name] != "NULL"} {
    ::eco_fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# moves every input pin on one net to another, but for the new cells' own
proc ::eco_move_loads {from to keep} {
  foreach load [::eco_loads $from] {
    lassign $load inst pin
    if {[lsearch -exact $keep [$inst getName]] < 0} {
      ::eco_connect $inst $pin $to
    }
  }
}

# REFUSED STROBES
# The counter's epoch error X = (A1 | A2) & B, with B the accepted strobe,
# becomes X | R, with R = strobe AND pending, a strobe refused while a swap
# is pending. Since X | R = (A1 | A2 | R) & (B | R), the two error gates
# keep their outputs, whose wires cross the SRAM column to the counter, and
# only their A2 and B inputs move to new nets built beside them:
#   A2 | R = AO22(A2, A2, strobe, pending)
#   B | R  = INV(AOI21(strobe, pending, B))
if {[::eco_pin_net $error_gate B] ne $strobe_taken} {
  ::eco_fail "[$error_gate getName]/B is not the accepted strobe"
}
set count_term [::eco_pin_net $error_gate A2]
if {$count_term eq $strobe_taken} {
  ::eco_fail "[$error_gate getName]/A2 is the accepted strobe too"
}
set group [::eco_nearest_group {ao22 1 aoi 1 inv 1} [list $error_gate $error_inverse_gate]]
set term_gate [lindex [::eco_free $group ao22] 0]
set strobe_gate [lindex [::eco_free $group aoi] 0]
set strobe_inverter [lindex [::eco_free $group inv] 0]
puts "eco: refused strobes in spare group $group"

set count_or_refused [::eco_new_net eco_count_or_refused]
set strobe_or_refused_n [::eco_new_net eco_strobe_or_refused_n]
set strobe_or_refused [::eco_new_net eco_strobe_or_refused]

::eco_connect $term_gate A1 $count_term
::eco_connect $term_gate A2 $count_term
::eco_connect $term_gate B1 $strobe
::eco_connect $term_gate B2 $pending
::eco_connect $term_gate Y $count_or_refused
::eco_connect $strobe_gate A1 $strobe
::eco_connect $strobe_gate A2 $pending
::eco_connect $strobe_gate B $strobe_taken
::eco_connect $strobe_gate Y $strobe_or_refused_n
::eco_connect $strobe_inverter A $strobe_or_refused_n
::eco_connect $strobe_inverter Y $strobe_or_refused
foreach gate [list $error_gate $error_inverse_gate] {
  ::eco_connect $gate A2 $count_or_refused
  ::eco_connect $gate B $strobe_or_refused
}

# ID VERSION 2
# ID reads 0x4D505282: on a read of ID, bit 0 is forced low and bit 1
# high at the read-data registers' D inputs.
#   bit 0 = NOR2(INV(next bit 0), id_read)
#   bit 1 = INV(NOR2(next bit 1, id_read))
set group [::eco_nearest_group {inv 2 nor 2} [list $read_bit0 $read_bit1 [::eco_driver $id_read]]]
lassign [::eco_free $group inv] bit0_inverter bit1_inverter
lassign [::eco_free $group nor] bit0_gate bit1_gate
puts "eco: ID version in spare group $group"

set bit0_inverse [::eco_new_net eco_read_bit0_n]
set bit0_next [::eco_new_net eco_read_bit0]
set bit1_inverse [::eco_new_net eco_read_bit1_n]
set bit1_next [::eco_new_net eco_read_bit1]

::eco_connect $bit0_inverter A $read_bit0_next
::eco_connect $bit0_inverter Y $bit0_inverse
::eco_connect $bit0_gate A $bit0_inverse
::eco_connect $bit0_gate B $id_read
::eco_connect $bit0_gate Y $bit0_next
::eco_connect $read_bit0 D $bit0_next

::eco_connect $bit1_gate A $read_bit1_next
::eco_connect $bit1_gate B $id_read
::eco_connect $bit1_gate Y $bit1_inverse
::eco_connect $bit1_inverter A $bit1_inverse
::eco_connect $bit1_inverter Y $bit1_next
::eco_connect $read_bit1 D $bit1_next

set names {}
foreach net $changed_nets {
  dict set names [$net getName] $net
}
set changed_nets [lmap name [lsort [dict keys $names]] {dict get $names $name}]
puts "eco: [llength $changed_nets] nets changed: [join [lmap net $changed_nets {$net getName}] { }]"

# UNROUTED PATCH
# Every net whose pins changed loses its wires. eco/route_patch.py routes
# them with every other wire held as it is.
set stream [open $::env(RESULTS_DIR)/patch_nets.txt w]
foreach net $changed_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream [$net getName]
}
close $stream
write_db $::env(RESULTS_DIR)/6_patch_connected.odb
write_def $::env(RESULTS_DIR)/6_patch_connected.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
