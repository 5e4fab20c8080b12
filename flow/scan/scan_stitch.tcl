# Chains are stitched by location after global placement. ::scan_level is slice (eight segments between
# scan_in[j] and scan_out[j]) or top (32 chains, each through segment i mod 8 of partition i div 8, a lockup
# latch and a share of the top's flops). The chain list goes to build/<level>/scan_chains.json.
set scan_root [file normalize [file join [file dirname [info script]] .. ..]]
set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set ::scan_serial 0

proc scan_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB)\w*_ASAP7_75t_} [[$inst getMaster] getName]
}

proc scan_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# the port that clocks a net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
    if {[info exists ::scan_roots($net)]} {
        return $::scan_roots($net)
    }
    set start $net
    set root ""
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inputs [scan_inputs $inst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    set ::scan_roots($start) $root
    return $root
}

proc scan_clock_of {inst} {
    scan_clock_root [[$inst findITerm CLK] getNet]
}

# A synchronizer's first stage takes a flop of another clock, or an asynchronous port, a few gates ahead of D.
# A chain must not end on one, since in functional mode it would then feed a port or a latch besides its second stage.
proc scan_first_stage {inst} {
    set own [scan_clock_of $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                if {[$port getName] in $::scan_async_ports} {
                    return 1
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} {
                continue
            }
            if {[$source findITerm CLK] ne "NULL"} {
                if {[scan_clock_of $source] ne $own} {
                    return 1
                }
                continue
            }
            foreach iterm [scan_inputs $source] {
                lappend next [$iterm getNet]
            }
        }
        set nets $next
    }
    return 0
}

# Far to near from a point, in rings walked alternately one way and the other. A ring is as wide as the
# spacing that makes the walk along the rings about as long as the steps between them.
proc scan_order {flops x y} {
    if {![llength $flops]} {
        return {}
    }
    set xs [lmap inst $flops { lindex [scan_center $inst] 0 }]
    set ys [lmap inst $flops { lindex [scan_center $inst] 1 }]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max([$::scan_block getDbUnitsPerMicron], sqrt(2.0 * $area / [llength $flops]))}]
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] fx fy
        set ring [expr {int(hypot($fx - $x, $fy - $y) / $band)}]
        set angle [expr {atan2($fy - $y, $fx - $x) * ($ring % 2 ? -1 : 1)}]
        lappend keyed [list $ring $angle $inst]
    }
    set keyed [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]]
    lmap item $keyed { lindex $item 2 }
}

# move a first stage away from the end of a run
proc scan_safe_end {run} {
    if {![llength $run] || ![scan_first_stage [lindex $run end]]} {
        return $run
    }
    for {set at [expr {[llength $run] - 2}]} {$at >= 0} {incr at -1} {
        set inst [lindex $run $at]
        if {![scan_first_stage $inst]} {
            return [concat [lreplace $run $at $at] [list $inst]]
        }
    }
    error "scan stitch: every flop of a run is a synchronizer's first stage, such as [[lindex $run 0] getName]"
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Q]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "scan_net_[incr ::scan_serial]"]
        $iterm connect $net
    }
    return $net
}

proc scan_input_pin {inst} {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm D]
    }
    return $iterm
}

proc scan_reconnect {pin net} {
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
}

# lockup latch on the clock of the flop ahead of it, open while that clock is low; for a partition ahead of
# it, on the partition's clock pin, at that pin
proc scan_lockup {flop {clock_pin CLK}} {
    set flavour L
    regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> flavour
    set latch [odb::dbInst_create $::scan_block [$::scan_db findMaster DLLx1_ASAP7_75t_$flavour] "scan_lockup_[incr ::scan_serial]"]
    set clock [$flop findITerm $clock_pin]
    if {[[$flop getMaster] isBlock]} {
        set place [scan_center $clock]
    } else {
        set place [$flop getLocation]
    }
    $latch setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [$clock getNet]
    return $latch
}

# A port buffer by the pin. buffer_ports ran before the chains, while the scan ports were idle or tied.
proc scan_port_buffer {port} {
    set master [$::scan_db findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "scan stitch: BUFx2_ASAP7_75t_R is not in the libraries"
    }
    set buffer [odb::dbInst_create $::scan_block $master "scan_port_buffer_[incr ::scan_serial]"]
    lassign [scan_center $port] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# the net that an input port reaches, past its port buffer
proc scan_port_net {name} {
    set port [$::scan_block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "scan_net_[incr ::scan_serial]"]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set buffer [scan_port_buffer $port]
    set inside [odb::dbNet_create $::scan_block "scan_net_[incr ::scan_serial]"]
    foreach load $loads {
        scan_reconnect $load $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    return $inside
}

# what drives an output port, past port buffers: {pin net driver}, the pin being the port or the first buffer's input
proc scan_port_end {name} {
    set pin [$::scan_block findBTerm $name]
    if {$pin eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
            return [list $pin $net $driver]
        }
        set pin [lindex [scan_inputs [$driver getInst]] 0]
        set net [$pin getNet]
    }
    return [list $pin NULL NULL]
}

# the input port that feeds a pin, through buffers, or ""
proc scan_port_feeding {pin} {
    set net [$pin getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
            return ""
        }
        set net [[lindex [scan_inputs [$driver getInst]] 0] getNet]
    }
    return ""
}

# an output port takes the chain in place of its tie-off
proc scan_drive_port {name net} {
    lassign [scan_port_end $name] pin old driver
    if {$driver ne "NULL" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: $name is driven by [[$driver getInst] getName], not by a tie-off"
    }
    set port [$::scan_block findBTerm $name]
    if {$pin eq $port} {
        set buffer [scan_port_buffer $port]
        set outside [odb::dbNet_create $::scan_block "scan_net_[incr ::scan_serial]"]
        scan_reconnect $port $outside
        [$buffer findITerm Y] connect $outside
        set pin [$buffer findITerm A]
    }
    scan_reconnect $pin $net
    if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
    }
}

# a name for the chain list, as the Verilog netlist spells it, with no database escapes
proc scan_quote {name} {
    regsub -all {\\(.)} $name {\1} name
    return "\"[string map {\\ \\\\ \" \\\"} $name]\""
}

proc scan_link {start elements} {
    set net $start
    foreach inst $elements {
        scan_reconnect [scan_input_pin $inst] $net
        set net [scan_output_net $inst]
    }
    return $net
}

# scan flops of this level
set flops {}
foreach inst [$::scan_block getInsts] {
    if {[regexp {^SDFHx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan stitch: no scan flops; scan_swap.tcl must run after the floorplan"
}
set chains {}

if {$::scan_level eq "slice"} {
    set ::scan_async_ports {}
    set segments 8

    # the segments fan out from the scan pins, each in a wedge of its own, out on one half and back on the other
    set points {}
    foreach port [$::scan_block getBTerms] {
        if {[regexp {^scan_(in|out)\[} [$port getName]]} {
            lappend points [scan_center $port]
        }
    }
    if {![llength $points]} {
        error "scan stitch: the design has no scan_in or scan_out port"
    }
    set pin_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set pin_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set die [$::scan_block getDieArea]
    set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set inward [expr {atan2($die_y - $pin_y, $die_x - $pin_x)}]
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set angle [expr {atan2($y - $pin_y, $x - $pin_x) - $inward}]
        set angle [expr {atan2(sin($angle), cos($angle))}]
        lappend keyed [list $angle $inst]
    }
    set wedges [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

    set count [llength $flops]
    set first 0
    for {set j 0} {$j < $segments} {incr j} {
        set size [expr {$count / $segments + ($j < $count % $segments)}]
        set wedge [lrange $wedges $first [expr {$first + $size - 1}]]
        incr first $size
        set half [expr {($size + 1) / 2}]
        set outward [lreverse [scan_order [lrange $wedge 0 [expr {$half - 1}]] $pin_x $pin_y]]
        set homeward [scan_order [lrange $wedge $half end] $pin_x $pin_y]
        set segment [scan_safe_end [concat $outward $homeward]]

        set last [scan_link [scan_port_net "scan_in\[$j\]"] $segment]
        scan_drive_port "scan_out\[$j\]" $last
        lappend chains [lmap inst $segment { $inst getName }]
    }
    puts "scan stitch: $count flops in $segments segments of [expr {$count / $segments}] to [expr {($count + $segments - 1) / $segments}]"
} elseif {$::scan_level eq "top"} {
    set ::scan_async_ports {rst_n ring_rst_n}
    set segments 8
    set chain_count 32

    # partitions and their segments
    set partitions {}
    foreach inst [$::scan_block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
            lappend partitions $inst
        }
    }
    set partitions [lmap item [lsort -dictionary -index 0 [lmap inst $partitions { list [$inst getName] $inst }]] { lindex $item 1 }]
    if {[llength $partitions] * $segments != $chain_count} {
        error "scan stitch: [llength $partitions] partitions with scan ports, and $chain_count chains need [expr {$chain_count / $segments}]"
    }
    set partition_chains [expr {[info exists ::scan_partition_chains] ? $::scan_partition_chains : "$scan_root/build/aoe_slice/scan_chains.json"}]
    set stream [open $partition_chains]
    set segment_flops {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*\[} $line] && [regexp {"} $line]} {
            lappend segment_flops [lmap {whole name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $line] { string map {\\\\ \\ \\\" \"} $name }]
        }
    }
    close $stream
    if {[llength $segment_flops] != $segments} {
        error "scan stitch: $partition_chains holds [llength $segment_flops] segments, not $segments"
    }

    # shares of the top's flops, so that every chain has the same length to within one flop
    set shares [lrepeat $chain_count 0]
    for {set n 0} {$n < [llength $flops]} {incr n} {
        set best 0
        for {set i 1} {$i < $chain_count} {incr i} {
            if {[lindex $shares $i] + [llength [lindex $segment_flops [expr {$i % $segments}]]] <
                [lindex $shares $best] + [llength [lindex $segment_flops [expr {$best % $segments}]]]} {
                set best $i
            }
        }
        lset shares $best [expr {[lindex $shares $best] + 1}]
    }

    # The other clocks' flops stand between a first flop and the rest of the partitions' clock in their chains,
    # so that every chain starts and ends on the clock that times the scan ports.
    set main_clock [scan_clock_root [[[lindex $partitions 0] findITerm clk] getNet]]
    set main {}
    set other {}
    foreach inst $flops {
        if {[scan_clock_of $inst] eq $main_clock} {
            lappend main $inst
        } else {
            lappend other $inst
        }
    }
    set targets {}
    foreach partition $partitions {
        lappend targets [scan_center [$partition findITerm "scan_in\[0\]"]]
    }

    set other_count [llength $other]
    set other_share [lrepeat $chain_count 0]
    set other_pieces {}
    if {$other_count} {
        set sum_x 0
        set sum_y 0
        foreach inst $other {
            lassign [scan_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set other_x [expr {$sum_x / $other_count}]
        set other_y [expr {$sum_y / $other_count}]
        set nearest {}
        for {set i 0} {$i < $chain_count} {incr i} {
            lassign [lindex $targets [expr {$i / $segments}]] x y
            lappend nearest [list [expr {hypot($x - $other_x, $y - $other_y)}] $i]
        }
        set nearest [lsort -real -index 0 $nearest]
        set left $other_count
        foreach item $nearest {
            set i [lindex $item 1]
            set take [expr {min($left, max(0, [lindex $shares $i] - 2))}]
            lset other_share $i $take
            incr left -$take
        }
        if {$left} {
            error "scan stitch: $other_count flops off the partitions' clock leave no room for its flops at both ends of a chain"
        }

        # walked towards the partition that takes them, one clock after another
        lassign [lindex $targets [expr {[lindex $nearest 0 1] / $segments}]] x y
        set by_clock [list apply {{a b} {string compare [scan_clock_of $a] [scan_clock_of $b]}}]
        set other [lsort -command $by_clock [scan_order $other $x $y]]
        set first 0
        foreach item $nearest {
            set i [lindex $item 1]
            set size [lindex $other_share $i]
            dict set other_pieces $i [lrange $other $first [expr {$first + $size - 1}]]
            incr first $size
        }
    }

    # the partitions' clock: each flop to the partition nearest it, as far as room allows
    set room {}
    for {set k 0} {$k < [llength $partitions]} {incr k} {
        set total 0
        for {set j 0} {$j < $segments} {incr j} {
            set i [expr {$k * $segments + $j}]
            incr total [expr {[lindex $shares $i] - [lindex $other_share $i]}]
        }
        lappend room $total
    }
    set keyed {}
    foreach inst $main {
        lassign [scan_center $inst] x y
        set distances [lmap target $targets { expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])} }]
        set ranked [lsort -real $distances]
        lappend keyed [list [expr {[lindex $ranked 1] - [lindex $ranked 0]}] $distances $inst]
    }
    set groups [lrepeat [llength $partitions] {}]
    foreach item [lsort -real -decreasing -index 0 $keyed] {
        lassign $item regret distances inst
        foreach candidate [lsort -real -indices $distances] {
            if {[lindex $room $candidate] > 0} {
                set k $candidate
                break
            }
        }
        lset room $k [expr {[lindex $room $k] - 1}]
        lset groups $k [concat [lindex $groups $k] [list $inst]]
    }

    # stitch
    for {set k 0} {$k < [llength $partitions]} {incr k} {
        set partition [lindex $partitions $k]
        lassign [lindex $targets $k] x y
        set group [scan_order [lindex $groups $k] $x $y]
        set first 0
        for {set j 0} {$j < $segments} {incr j} {
            set i [expr {$k * $segments + $j}]
            set other_size [lindex $other_share $i]
            set main_size [expr {[lindex $shares $i] - $other_size}]
            set main_piece [lrange $group $first [expr {$first + $main_size - 1}]]
            incr first $main_size
            set piece {}
            if {[dict exists $other_pieces $i]} {
                set piece [dict get $other_pieces $i]
            }

            # the first flop, nearest the other clocks' flops
            set runs {}
            if {[llength $piece]} {
                lassign [scan_center [lindex $piece 0]] x y
                set nearest {}
                foreach inst $main_piece {
                    if {![scan_first_stage $inst]} {
                        lassign [scan_center $inst] fx fy
                        lappend nearest [list [expr {hypot($fx - $x, $fy - $y)}] $inst]
                    }
                }
                if {![llength $nearest]} {
                    error "scan stitch: chain $i has no flop to lead into its other clocks' flops"
                }
                set lead [lindex [lsort -real -index 0 $nearest] 0 1]
                lappend runs [list $lead]
                set main_piece [lsearch -all -inline -exact -not $main_piece $lead]
            }

            set run {}
            foreach inst $piece {
                if {[llength $run] && [scan_clock_of $inst] ne [scan_clock_of [lindex $run end]]} {
                    lappend runs $run
                    set run {}
                }
                lappend run $inst
            }
            if {[llength $run]} {
                lappend runs $run
            }
            if {[llength $main_piece]} {
                lappend runs $main_piece
            }

            # The partition's segment comes first, fed by the top's scan_in port as the RTL wires it; the top's
            # share follows the partition's scan_out, behind a lockup latch on the partition's clock, and
            # drives the top's scan_out port. Only the nets into the scan_out ports change from the RTL.
            lassign [scan_port_end "scan_out\[$i\]"] pin old driver
            if {$driver eq "NULL" || [$driver getInst] ne $partition || [[$driver getMTerm] getName] ne "scan_out\[$j\]"} {
                error "scan stitch: scan_out\[$i\] is not driven by [$partition getName]/scan_out\[$j\]"
            }
            if {[scan_port_feeding [$partition findITerm "scan_in\[$j\]"]] ne "scan_in\[$i\]"} {
                error "scan stitch: [$partition getName]/scan_in\[$j\] is not fed by the port scan_in\[$i\]"
            }
            set names [lmap name [lindex $segment_flops $j] { string cat [$partition getName] / $name }]

            set net [odb::dbNet_create $::scan_block "scan_net_[incr ::scan_serial]"]
            scan_reconnect $driver $net
            set latch [scan_lockup $partition clk]
            set net [scan_link $net [list $latch]]
            # a latch after each run but the last, whose last flop drives the port on the ports' clock
            foreach run $runs {
                set last_run [expr {$run eq [lindex $runs end]}]
                set run [scan_safe_end $run]
                set elements $run
                if {!$last_run} {
                    lappend elements [scan_lockup [lindex $run end]]
                }
                set net [scan_link $net $elements]
                lappend names {*}[lmap inst $run { $inst getName }]
            }
            set port [$::scan_block findBTerm "scan_out\[$i\]"]
            if {$pin eq $port} {
                set buffer [scan_port_buffer $port]
                set outside [odb::dbNet_create $::scan_block "scan_net_[incr ::scan_serial]"]
                scan_reconnect $port $outside
                [$buffer findITerm Y] connect $outside
                set pin [$buffer findITerm A]
            }
            scan_reconnect $pin $net
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
            lappend chains $names
        }
    }
    set lengths [lmap chain $chains { llength $chain }]
    puts "scan stitch: [llength $flops] top flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops with the partitions"
} else {
    error "scan stitch: ::scan_level is slice or top, not $::scan_level"
}

# new cells onto the supply nets
global_connect

# chain list
set chain_file [expr {[info exists ::scan_chains_file] ? $::scan_chains_file : "$scan_root/build/aoe_$::scan_level/scan_chains.json"}]
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "\["
set lines [lmap chain $chains { string cat "  \[" [join [lmap name $chain { scan_quote $name }] ", "] "\]" }]
puts $stream [join $lines ",\n"]
puts $stream "\]"
close $stream
puts "scan stitch: chain list in $chain_file"
