# Arrival and required times at every port pin of each aoe_slice copy in the flat design, one corner a
# session, for scripts/port_budgets.py. Loads the design as scripts/check_flat.tcl does (same environment),
# then prints, in ps and from the clk edge at the top's clk port:
#   clock COPY late early          clk arrival at the copy's clk pin, late and early paths
#   in COPY PORT max min           data arrival at the port's loads inside the copy
#   out COPY PORT setup hold       required times at the port's driver inside the copy
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "budget: error $name is not set"
        exit 1
    }
    return $::env($name)
}
foreach lib [need CHECK_LIBS] {
    read_liberty $lib
}
read_verilog [need CHECK_SLICE_NETLIST]
read_verilog [need CHECK_TOP_NETLIST]
link_design -no_black_boxes aoe_top
set copies [lsort [lmap cell [get_cells -filter "ref_name == aoe_slice" *] { get_full_name $cell }]]
read_spef [need CHECK_TOP_SPEF]
foreach copy $copies {
    read_spef -path $copy [need CHECK_SLICE_SPEF]
}
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc [need CHECK_SDC]
set_propagated_clock [all_clocks]
set edge [expr {[[sta::find_clock clk] time rise]}]
puts "budget: slack [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]"
sta::find_requireds

proc ps {time} {
    return [format %.1f [expr {$time * 1e12}]]
}

# worst over both transitions of a leaf pin: arrival (max or min) or required (max: setup, min: hold)
proc worst {pin what side} {
    set best ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            if {$what eq "clock" && $transition eq "fall"} {
                continue
            }
            if {$what eq "required"} {
                if {$transition eq "fall"} {
                    continue
                }
                set path [sta::vertex_worst_slack_path $vertex $side]
            } else {
                set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
            }
            if {$path eq "NULL" || $path eq ""} {
                continue
            }
            set value [$path arrival]
            if {$what eq "required"} {
                set value [expr {$value + [$path slack]}]
            }
            if {abs($value) > 1e-6} {
                continue
            }
            if {$best eq "" || ($side eq "max") == ($what ne "required" ? $value > $best : $value < $best)} {
                set best $value
            }
        }
    }
    return $best
}

# pins of the net inside a copy that a port of the copy names, less the port itself
proc leaf_pins {port} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        return {}
    }
    set names {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {$name ne $port} {
            lappend names $name
        }
    }
    return $names
}

foreach copy $copies {
    # the copy's clock pin: the first leaf load inside it
    set clock_loads [leaf_pins $copy/clk]
    set late ""
    set early ""
    foreach name $clock_loads {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set late [worst $pin clock max]
        set early [worst $pin clock min]
        break
    }
    puts "budget: clock $copy [ps [expr {$late - $edge}]] [ps [expr {$early - $edge}]]"
    foreach port [get_pins $copy/*] {
        set name [get_full_name $port]
        set short [string range $name [string length $copy/] end]
        if {[regexp {^(clk|rst_n|scan_en)$} $short]} {
            continue
        }
        set direction [get_property $port direction]
        set values {}
        set inside [leaf_pins $name]
        if {$direction eq "input"} {
            set late ""
            set early ""
            foreach leaf $inside {
                set pin [get_pins $leaf]
                if {[get_property $pin direction] ne "input"} continue
                set a [worst $pin arrival max]
                set b [worst $pin arrival min]
                if {$a ne "" && ($late eq "" || $a > $late)} { set late $a }
                if {$b ne "" && ($early eq "" || $b < $early)} { set early $b }
            }
            if {$late eq "" || $early eq ""} {
                puts "budget: untimed $copy $short"
                continue
            }
            puts "budget: in $copy $short [ps [expr {$late - $edge}]] [ps [expr {$early - $edge}]]"
        } else {
            set setup ""
            set hold ""
            foreach leaf $inside {
                set pin [get_pins $leaf]
                if {[get_property $pin direction] ne "output"} continue
                set setup [worst $pin required max]
                set hold [worst $pin required min]
            }
            if {$setup eq "" || $hold eq ""} {
                puts "budget: untimed $copy $short"
                continue
            }
            puts "budget: out $copy $short [ps [expr {$setup - $edge}]] [ps [expr {$hold - $edge}]]"
        }
    }
}
puts "budget: done"
