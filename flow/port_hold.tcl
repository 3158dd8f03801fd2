# INPUT HOLD MARGIN
# Hold on a path from an input counts from the registers' mean clock
# arrival (the port budgets' reference) to the capturing register's own
# arrival, and the global routes misjudge both the data path and that
# difference. With the layer values of flow/pre_global_route.tcl, sign-off
# read input hold at most 26.7 ps worse than the global routes on release
# 1.2's layout (scan_in[3] at SS), against 49.5 ps with the platform's
# values. So hold on the paths from the inputs is repaired with
# port_hold_extra beyond HOLD_SLACK_MARGIN, in the tree and global-route
# stages, by lowering the inputs' minimum delay for the repair alone. The
# constraints are read again afterwards, so every written SDC, the final
# report, the ECO stage and sign-off keep the budgets as committed.
# scan_en is left out: both sign-off modes hold it by case analysis. The
# repair does not trade setup for hold (no -allow_setup_violations), and
# keeps hold cells off paths with less than port_hold_setup of setup slack,
# where a hold cell on a shared input net cost release 1.2 117 ps at SS
# (prm_data[123] to u_stream/write_block, -66.5 ps at 909 ps).
set ::port_hold_extra 22.0         ;# ps, 26.7 less the 5 of HOLD_SLACK_MARGIN
set ::port_hold_setup 30.0         ;# ps

proc ::port_hold_repair {stage} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set clk_inputs [get_ports {prm_valid prm_data[*] prm_last prm_epoch rst_n}]
  set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[0]}]
  foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[0\]"} {
      lappend clk_inputs $port
    }
  }
  if {[llength $clk_inputs] != 141 || [llength $pclk_inputs] != 49} {
    error "port_hold: [llength $clk_inputs] clk and [llength $pclk_inputs] pclk inputs, not 141 and 49"
  }
  set minimum [expr {-$::port_hold_extra}]
  set_input_delay {*}[at_mean_arrival clk] -min $minimum $clk_inputs
  set_input_delay {*}[at_mean_arrival pclk] -min $minimum $pclk_inputs
  puts [format "port_hold: %s, input hold with %.1f ps beyond the margin" $stage $::port_hold_extra]
  report_worst_slack -min -digits 2
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::port_hold_setup -verbose
  report_worst_slack -min -digits 2
  source $::env(MPR_ROOT)/constraints/mpr.sdc
  puts [format "port_hold: %s, %d cells added" $stage [expr {[llength [$block getInsts]] - $before}]]
}
