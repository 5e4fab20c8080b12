source /opt/signoff/sdc.tcl

# clk, from the tester's scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# partition ports, 60% of the period outside
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# the top drives the functional inputs from the same flops and tree as in func, so their shortest share is
# the one of aoe_slice.sdc
set input_minimums {
    cfg_hold_threshold 50  cmd_credit 5      cpl_credit 20    hdr_addr 35      hdr_cmp_data 95
    hdr_cmp_valid 90       hdr_cpl 55        hdr_drained 30   hdr_epoch 90     hdr_opcode 60
    hdr_operand 30
    hdr_set 55             hdr_slot 105      hdr_stream 65    hdr_tag 45       hdr_valid 115
    ord_drained 10         rd_atag 65        rd_data 80       rd_valid 60
}
foreach {group early} $input_minimums {
    set_input_delay {*}$outside -min $early [get_ports $group*]
}
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
