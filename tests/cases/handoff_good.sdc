# Hand-off check case: a file that reads on its own
create_clock -name clk -period 969.697 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 400.000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_flop/CLK}] -max [get_ports {d}]
set_input_delay 0.000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_flop/CLK}] -min [get_ports {d}]
set_output_delay 400.000 -clock [get_clocks {clk}] -max [get_ports {q}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min [get_ports {q}]
set_load -pin_load 4.000 [get_ports {q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {d}]
