# UNITS
set_units -time ps -capacitance fF

# CLOCKS
# clk runs at 909 ps in the tall outline's grade. A build of the wide outline
# sets mpr_clock_period first (constraints/mpr_wide.sdc in sign-off,
# MPR_CLOCK_PERIOD in the flow).
if {![info exists ::mpr_clock_period]} {
  set ::mpr_clock_period 909
  if {[info exists ::env(MPR_CLOCK_PERIOD)]} {
    set ::mpr_clock_period $::env(MPR_CLOCK_PERIOD)
  }
}
create_clock -name clk -period $::mpr_clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# The flow sources this file again after the clock tree is built, with
# ::clock_tree_built set, so that port budgets count from the tree's mean
# arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so they get twice the OCV
# derate in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set clk_outside [at_mean_arrival clk]

# west parameter stream
set_input_delay {*}$clk_outside -max 450 [get_ports {prm_valid prm_data[*] prm_last prm_epoch}]
set_input_delay {*}$clk_outside -min 0 [get_ports {prm_valid prm_data[*] prm_last prm_epoch}]
set_output_delay {*}$clk_outside -max 450 [get_ports prm_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports prm_ready]

# east samples
set_output_delay {*}$clk_outside -max 400 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {smp_valid smp_data[*]}]

# core reset
# rst_n is sampled by one root register as a synchronous input. The
# interface gives it no budget of its own, and it comes from the same
# die-level logic as the stream, so it takes the stream's.
set_input_delay {*}$clk_outside -max 450 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# scan enable
# scan_en toggles only under the tester, and both sign-off modes hold it by
# case analysis. The flow times it against clk, so that its tree is built
# and repaired, with 200 ps outside the block. That keeps its paths to the
# pclk clock gates and flip-flops inside the crossing bound below.
set_input_delay {*}$clk_outside -max 200 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# clk scan chains, all but chain 0
# Scan ports carry no functional traffic and have no budget of their own.
# They take the stream's, so that the shift paths are timed and
# hold-repaired in the flow.
set clk_scan_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[0]}]]
set clk_scan_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[0]}]]
set_input_delay {*}$clk_outside -max 450 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 450 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# PCLK INTERFACES
set pclk_outside [at_mean_arrival pclk]

# APB
set_input_delay {*}$pclk_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_outside -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# APB reset
# presetn is the synchronous reset of the pclk domain and comes with the APB
# bus, so it takes the APB budget.
set_input_delay {*}$pclk_outside -max 4500 [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0 [get_ports presetn]

# scan chain 0
set_input_delay {*}$pclk_outside -max 4500 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$pclk_outside -max 4500 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[0]}]

# CROSSINGS
# clk and pclk are asynchronous. Every crossing ends on a two-stage
# synchroniser behind a toggle handshake, and its data must arrive within
# one core period to stay ahead of the toggle.

# clk to pclk data within one core period, whatever the clock latencies
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $::mpr_clock_period

# pclk to clk data within one core period, whatever the clock latencies
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $::mpr_clock_period

# no hold relation between the asynchronous clocks, clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# no hold relation between the asynchronous clocks, pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
