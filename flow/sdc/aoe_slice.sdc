source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
}

# port drivers and loads
# a timing view written with a driving cell counts that cell into every arc, so views go without it
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.3 [all_outputs]

# partition ports
# Each group's budget is the top's share of its flat paths on the routed top with this partition (top-10b with
# slice-5, scripts/port_budgets.py), plus 10 ps, at least the 60% of the period that the plan gave the top and
# at most 740 ps, which leaves a port buffer, a gate and the register's setup inside; hdr_valid, which counts
# through four gates into buffer_count, gets 680 ps (it missed by 48 ps at 740). The minimum input delay is
# the top's shortest share less 6 ps, the amount by which hold inside a block reads worse flat than alone.
# hdr_drained has no flat figure yet, so it takes the other header fields' 740 ps and their lowest minimum.
set outside [at_mean_arrival clk]
set input_budgets {
    cfg_hold_threshold 565 50    cmd_credit 565 5      cpl_credit 565 20     hdr_addr 740 35
    hdr_cmp_data 740 95          hdr_cmp_valid 565 90  hdr_cpl 740 55        hdr_drained 740 30
    hdr_epoch 740 90
    hdr_opcode 740 60            hdr_operand 740 30    hdr_set 710 55        hdr_slot 740 105
    hdr_stream 740 65            hdr_tag 740 45        hdr_valid 680 115     ord_drained 565 10
    rd_atag 565 65               rd_data 740 80        rd_valid 565 60       rst_n 565 0
    scan_in 565 0
}
foreach {group late early} $input_budgets {
    set_input_delay {*}$outside -max $late [get_ports $group*]
    set_input_delay {*}$outside -min $early [get_ports $group*]
}
set output_budgets {
    cmd_complete 740   cmd_kind 740   cmd_valid 740   cpl_valid 740
}
set_output_delay {*}$outside -max 565 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
foreach {group late} $output_budgets {
    set_output_delay {*}$outside -max $late [get_ports $group*]
}

# scan_en is static in both modes, so only the flow times it, and it gets the whole cycle for its buffer tree
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
