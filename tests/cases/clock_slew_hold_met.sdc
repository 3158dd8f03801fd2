set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay 100 -clock clk [get_ports d_in]
set_output_delay 100 -clock clk [get_ports q_out]
