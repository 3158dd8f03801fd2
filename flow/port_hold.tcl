# INPUT HOLD MARGIN
# Hold on a path from an input counts from the registers' mean clock
# arrival (the port budgets' reference) to the capturing register's own
# arrival. Between the tree stage's and global route's estimates and the
# extracted layout that difference moves: in a trial of this placement
# (commit e85c68d, the layout before the port buffers' ECO stage), the
# worst hold was +4.8 ps on the global routes and sign-off read -33.3 ps
# at SS on scan_in[3] to its chain's first flip-flop, a path with no hold
# buffer, whose only cell, the port buffer, is dont_touch and has no
# threshold-voltage swap left for the ECO stage. So hold on the paths from
# the inputs is repaired with port_hold_extra beyond HOLD_SLACK_MARGIN, in
# the tree and global-route stages, by lowering the inputs' minimum delay
# for the repair alone. The constraints are read again afterwards, so
# every written SDC, the final report, the ECO stage and sign-off keep the
# budgets as committed. scan_en is left out: both sign-off modes hold it
# by case analysis. The repair does not trade setup for hold (no
# -allow_setup_violations).
set ::port_hold_extra 35.0         ;# ps, the 38 ps seen between the two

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
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  report_worst_slack -min -digits 2
  source $::env(MPR_ROOT)/constraints/mpr.sdc
  puts [format "port_hold: %s, %d cells added" $stage [expr {[llength [$block getInsts]] - $before}]]
}
