# Port registers' clock insertion of the final layout on two measures:
# the views' (from the pin, midway between early and late at each corner,
# as flow/trunk_trim.tcl trims it) and the one with the port's assumed
# driving cell and the derates, as sign-off times the block (mean late
# arrival at SS, mean early arrival at FF, counted from the driver's
# input). The second shows what the die's own last buffer adds when the
# pin's load changes. Run by make insertion-report.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INSERTION_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(INSERTION_STAGE).spef
}
set ::clock_tree_built 1
source $::env(MPR_ROOT)/constraints/mpr.sdc
source $::env(MPR_ROOT)/flow/clock_balance.tcl
source $::env(MPR_ROOT)/flow/trunk_trim.tcl
set_case_analysis 0 [get_ports scan_en]
foreach clock {clk pclk} {
  set pins [::port_register_pins $clock]
  if {[llength $pins] == 0} {
    error "insertion_report: no port registers on $clock"
  }
  lassign [::mean_arrivals $clock $pins] slow fast
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  puts [format "insertion_report: %s, %d port registers, views' measure SS %.1f FF %.1f ps, with the driving cell and derates late SS %.1f early FF %.1f ps" \
    $clock $count $slow $fast [expr {$late / $count}] [expr {$early / $count}]]
}
