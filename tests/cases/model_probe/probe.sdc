create_clock -name clk -period 700 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {a b ci}]
set_input_transition 20 [get_ports {a b ci}]
set_output_delay 100 -clock clk [get_ports {q q_carry}]
