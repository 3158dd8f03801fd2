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
