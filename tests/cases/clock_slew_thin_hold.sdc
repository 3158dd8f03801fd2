set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]

# Leaves launch_flop to capture_flop about 2 ps of hold with the driving
# cell and 1 ps short of it at a 60 ps clock slew, where the capture
# buffer's delay has grown.
set_clock_uncertainty -hold 2 [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay 100 -clock clk [get_ports d_in]
set_output_delay 100 -clock clk [get_ports q_out]
