create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {data_in bypass_in}]
set_output_delay -clock clk 100 [get_ports {data_out bypass_out}]
set_load 5 [all_outputs]
