# Every clk and pclk endpoint whose setup slack is under PATH_GROUPS_SLACK,
# with its worst path, for scripts/path_groups.py.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATH_GROUPS_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The global routes are estimated with the layer RC of their own stage.
if {[info exists ::env(PATH_GROUPS_SPEF)] && $::env(PATH_GROUPS_SPEF) ne ""} {
  # A SPEF with another divider leaves the clock nets whose flat names
  # hold a '/' unread (268 of them with sign-off's SPEF of run r19), so
  # only the flow's own extraction is taken.
  set divider [lindex [exec grep -m1 DIVIDER $::env(PATH_GROUPS_SPEF)] 1]
  if {$divider ne "/"} {
    error "path_groups: $::env(PATH_GROUPS_SPEF) divides names with '$divider'; give the flow's extraction (eco/6_final.spef)"
  }
  read_spef $::env(PATH_GROUPS_SPEF)
} elseif {[string match 3_* [file tail $::env(PATH_GROUPS_STAGE)]] || [string match 4_* [file tail $::env(PATH_GROUPS_STAGE)]]} {
  estimate_parasitics -placement
} else {
  source $::env(MPR_ROOT)/flow/pre_global_route.tcl
  estimate_parasitics -global_routing
}

# CONSTRAINTS
# Past the tree, the committed constraints are read again, so that port
# budgets count from the built tree's mean arrival.
if {![string match 3_* [file tail $::env(PATH_GROUPS_STAGE)]]} {
  set ::clock_tree_built 1
}
source $::env(MPR_ROOT)/constraints/mpr.sdc
source $::env(MPR_ROOT)/constraints/mpr_func_case.sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ENDPOINTS
set out [open $::env(PATH_GROUPS_TSV) w]
puts $out [join {slack start end start_clock end_clock launch_latency capture_latency skew arrival} \t]
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $::env(PATH_GROUPS_SLACK) -unique_paths_to_endpoint]
proc write_end {out end} {
  set figures [lmap value [list [$end slack] [$end source_clk_latency] [$end target_clk_delay] [$end clk_skew] [$end data_arrival_time]] {
    format %.1f [expr {$value * 1e12}]
  }]
  lassign $figures slack launch capture skew arrival
  puts $out [join [list $slack [get_full_name [sta::get_property $end startpoint]] [get_full_name [sta::get_property $end endpoint]] \
    [get_full_name [sta::get_property $end startpoint_clock]] [get_full_name [$end target_clk]] $launch $capture $skew $arrival] \t]
}

set listed [dict create]
foreach end $ends {
  write_end $out $end
  dict set listed [get_full_name [sta::get_property $end endpoint]] 1
}
set count [llength $ends]

# The SRAM clock gates' enables are listed whatever their slack, since
# they have the address's budget less the gate's own delay and setup. A
# search's paths are written before the next search, which frees them.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^u_render/u_(prm\d|state_\w+|code_\w+)/u_gate/u_cell$} $name]} {
    continue
  }
  incr gates
  if {![dict exists $listed $name/ENA]} {
    foreach end [sta::find_timing_paths -path_delay max -to [sta::find_pin $name/ENA] -group_path_count 1 -endpoint_path_count 1] {
      write_end $out $end
      incr count
    }
  }
}
if {$gates != 9} {
  error "path_groups: $gates SRAM clock gates found, not 9"
}
close $out
puts "path_groups: $count endpoints, those under $::env(PATH_GROUPS_SLACK) ps and the SRAM clock gate enables"

# CLOCK TREE
report_clock_skew -setup -digits 1
report_clock_latency -clocks clk -digits 1
