create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty 20 [all_clocks]

set_case_analysis 1 [get_ports scan_en]
set_input_delay 4000 -clock clk [get_ports {data_in scan_in*}]
set_output_delay 4000 -clock clk [get_ports {data_out scan_out*}]
