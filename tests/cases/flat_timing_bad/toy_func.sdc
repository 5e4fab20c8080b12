create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty 20 [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk

if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_input_delay 100 -clock clk [get_ports {data_in scan_in*}]
set_output_delay 100 -clock clk [get_ports {data_out scan_out*}]
