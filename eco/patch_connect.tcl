source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MPR_ROOT)/eco/spares.tcl

# CHANGE
puts "eco: change $::env(ECO_CHANGE) on $::env(ECO_SOURCE)/6_final.odb"
source $::env(ECO_CHANGE)

set names {}
foreach net $::eco_changed_nets {
  dict set names [$net getName] $net
}
if {[dict size $names] == 0} {
  ::eco_fail "the change connects no pin"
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
