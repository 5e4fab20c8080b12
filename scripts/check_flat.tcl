# Flat timing and clock arrival of aoe_top with every aoe_slice copy linked from its own netlist, one
# corner and one mode a session. scripts/check_flat.py sets the environment and reads the lines
# that start with "check:".
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check: error $name is not set"
        exit 1
    }
    return $::env($name)
}

set top_netlist [need CHECK_TOP_NETLIST]
set slice_netlist [need CHECK_SLICE_NETLIST]
set sdc [need CHECK_SDC]
set tree [need CHECK_TREE]
set paths [need CHECK_PATHS]

# libraries and netlists
foreach lib [need CHECK_LIBS] {
    read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -no_black_boxes aoe_top

set copies [lsort [lmap cell [get_cells -filter "ref_name == aoe_slice" *] { get_full_name $cell }]]
puts "check: copies [join $copies " "]"

# parasitics, the partition's once for each copy
if {[info exists ::env(CHECK_TOP_SPEF)] && $::env(CHECK_TOP_SPEF) ne ""} {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(CHECK_SLICE_SPEF)
    }
    puts "check: parasitics read"
} else {
    puts "check: parasitics none"
}

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) 1
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}

# slack in seconds
foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts "check: slack $side [format %.6e $worst] [format %.6e $total]"
}
report_checks -path_delay max -group_path_count $paths -format end -digits 3 > $::env(CHECK_REPORT).setup_ends
report_checks -path_delay min -group_path_count $paths -format end -digits 3 > $::env(CHECK_REPORT).hold_ends
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(CHECK_REPORT).setup_path
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $::env(CHECK_REPORT).hold_path

# top-level cells on the setup paths below the margin, for the ECO's path pass (flow/eco/eco_path.tcl)
set margin [expr {[info exists ::env(CHECK_PATH_MARGIN)] ? $::env(CHECK_PATH_MARGIN) : 3.0}]
set stream [open $::env(CHECK_REPORT).path_cells w]
foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [$path_end pin]
    foreach pin [[$path_end path] pins] {
        if {$pin eq $endpoint} {
            continue
        }
        if {[$pin is_top_level_port] || [get_property $pin is_clock]} {
            break
        }
        if {![$pin is_driver]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {[string first / $name] < 0} {
            puts $stream "$name [get_full_name $endpoint] [format %.3f [expr {[$path_end slack] * 1e12}]]"
        }
    }
}
close $stream

# clock arrival of clk's rising edge at flop and macro clock pins, latest path, in ps
set sinks {}
foreach pin [concat [all_registers -clock_pins -edge_triggered] [get_pins -quiet -hierarchical {*/rclk */wclk}]] {
    dict set sinks [get_full_name $pin] $pin
}
set sinks [dict values $sinks]
set stream [open $::env(CHECK_REPORT).arrivals w]
set counted 0
set unclocked {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set clocked 0
    set paths_at [$vertex path_iterator rise max]
    while {[$paths_at has_next]} {
        set path [$paths_at next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
            continue
        }
        set clocked 1
        if {$clock ne "clk"} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths_at finish
    if {$latest ne ""} {
        puts $stream "[format %.2f [expr {$latest * 1e12}]] $kind [get_full_name $pin]"
        incr counted
    }
    if {!$clocked} {
        lappend unclocked [get_full_name $pin]
    }
}
close $stream
puts "check: sinks $counted of [llength $sinks]"
puts "check: unclocked [llength $unclocked] [lrange $unclocked 0 2]"
puts "check: done"
