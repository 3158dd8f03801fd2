# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  puts "report_timing: corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CLOCK TREE
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# HOLD CELLS NEAR THE WORST SETUP SLACK
# Hold cells belong on paths with setup room. Those on a path within 30 ps
# of the worst setup slack are counted, and the first ones named.
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_cells 0
set near_worst {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_cells
  set slack [get_property [sta::find_pin "[$inst getName]/A"] slack_max]
  if {$slack ne "INF" && $slack < $worst_setup + 30.0} {
    lappend near_worst [list [$inst getName] $slack]
  }
}
puts [format "report_timing: %d hold cells, %d on paths within 30 ps of the worst setup slack %.1f ps" \
  $hold_cells [llength $near_worst] $worst_setup]
foreach entry [lrange [lsort -real -index 1 $near_worst] 0 9] {
  puts [format "report_timing:   %s %.1f ps" {*}$entry]
}
