# A clock too fast for one register-to-register hop, so every class of path fails setup
create_clock -name clk -period 20 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
