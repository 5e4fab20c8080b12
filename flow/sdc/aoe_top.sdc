source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is low in functional mode. Only sign-off holds it, so that the flow times the scan
    # paths and repairs their hold.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # In the flow the scan inputs of the top's flops are timed for hold only. A scan input is
    # selected only while scan_en is high, which is shift mode, whose clocks have a 10 ns period
    # (aoe_top_shift.sdc, where sign-off times these paths in full). The partitions' scan_in pins
    # stay timed, since their Liberty arcs hold whatever scan_en is. The scan inputs exist once
    # the floorplan's scan swap has run, so this holds from the tree's repair on, where the hook
    # reads this file again.
    set scan_data_ends [get_pins -quiet -hierarchical */SI]
    if {[llength $scan_data_ends] > 0} {
        set_false_path -setup -to $scan_data_ends
    }
}

# port drivers and loads
# a timing view written with a driving cell counts that cell into every arc, so views go without it
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.3 [all_outputs]

# link channels
set outside [at_mean_arrival clk]
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$outside -max 375 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 420 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# memory channels
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 470 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 470 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# scan ports, 40% of the period outside
set_input_delay {*}$outside -max 377 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 377 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is static in both modes, so only the flow times it, and it gets the whole cycle for its buffer tree
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# clock domain crossings
# clk and ring_clk are asynchronous. The ring node crosses between them through two-stage synchronizers
# (request, acknowledge, reset states) and a held bundle that they qualify. One clk period bounds every path
# so that the bundle settles before the synchronized request or acknowledge can select it, and a synchronizer
# has no hold requirement. The clocks are named rather than their registers, whose instances the scan swap
# replaces.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and only reach the first stage of their two-flop
# reset synchronizers, so one clk period bounds them
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
