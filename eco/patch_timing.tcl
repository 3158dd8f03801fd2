source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# SIGN-OFF PARASITICS
# One corner a session, on the sign-off run's extraction, as sign-off
# times it. The parasitics come first, since the constraints count the
# port budgets from the tree's mean arrival.
read_spef $::env(PATCH_SPEF)
set ::clock_tree_built 1
foreach file $::env(PATCH_SDC) {
  source $file
}

# PATCHED PATHS
# Every path through a spare cell of the patch passes one of its new nets.
set stream [open $::env(PATCH_REPORT) w]
puts $stream "net\tsetup_ps\thold_ps\tendpoint_setup\tendpoint_hold"
set names [lsort [lmap object [get_nets eco_*] {get_full_name $object}]]
if {[llength $names] == 0} {
  error "patch_timing: the block has no patch nets"
}
foreach net $names {
  set row [list $net]
  set ends {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1] 0]
    if {$path == ""} {
      error "patch_timing: no $delay path through $net"
    }
    lappend row [format %.1f [get_property $path slack]]
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  puts $stream [join [concat $row $ends] \t]
  report_checks -through [get_nets $net] -path_delay min_max -fields {slew capacitance} -digits 1
}
close $stream
