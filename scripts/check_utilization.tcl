# usage: openroad -no_init -exit scripts/check_utilization.tcl, with CHECK_ODB set to the partition's final database
set limit 70.0
set planned 54.0

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}] is missing"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_ODB) holds no block"
}
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
    fail "the core area is empty"
}

# areas by kind; fill and decap cells stay out
set cells 0.0
set taps 0.0
set macros 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr fill
    } else {
        set cells [expr {$cells + $area}]
        if {[regexp {^TAPCELL} [$master getName]]} {
            set taps [expr {$taps + $area}]
        }
    }
}

# routed: every signal net with two or more pins has a wire
set nets 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
set free [expr {100.0 * $cells / ($core_area - $macros)}]
puts [format "  %s: core %.1f um2, standard cells %.1f um2 (taps %.1f um2, %d fill cells left out), macros %.1f um2" \
    [file tail $::env(CHECK_ODB)] $core_area $cells $taps $fill $macros]
puts [format "  cells over the core that the macros leave: %.1f%%, planned %.0f%% at the start" $free $planned]
puts [format "  %d of %d signal nets routed" [expr {$nets - $unrouted}] $nets]
set figure [format "%.1f%% of the core in standard cells and macros, bound %.0f%%" $utilization $limit]
if {$unrouted == $nets} {
    fail "$figure; not routed"
}
if {$unrouted} {
    fail "$figure; $unrouted signal nets without a wire"
}
if {$utilization > $limit} {
    fail "$figure; above the bound"
}
puts "PASS utilization: $figure"
