# A period that the three inverters between the flops cannot meet
create_clock -name clk -period 40 [get_ports clk]
set_input_delay -clock clk 0 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
