source /opt/signoff/sdc.tcl

# clk and ring_clk, both from the tester's scan clock and in phase, so timed together
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# scan enable
# scan_en is high for the whole of shift mode, which selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.3 [all_outputs]

# clk ports, 40% of the period outside
set outside [at_mean_arrival clk]
set clk_inputs [get_ports -filter "direction == input" {link_* mem_* scan_en scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {link_* mem_* scan_out*}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ring_clk ports, 40% of the period outside
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# clock domain crossings
# While scan_en is high every flop takes SI, so the functional paths between clk and ring_clk carry nothing
# and their hold is not checked. The chains change clock only through lockup latches, which pass data half a
# period after the launching edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins in every mode and only reach the first stage of their
# two-flop reset synchronizers, so, as in functional mode, one clk period bounds them and they have no hold
# requirement
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
