source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.3 [all_outputs]

# data and scan ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {data_in scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {data_in scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports {data_out scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {data_out scan_out*}]
