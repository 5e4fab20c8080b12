source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl
source $::env(AOE_ROOT)/flow/hooks/port_hold.tcl
# a delay-cell database from an earlier run would be routed in place of this one
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.sdc

# routed database with fill, timed on the level's own SPEF
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(AOE_ECO_SOURCE)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(AOE_ECO_SPEF)
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
aoe_eco_timing before
set layout [aoe_eco_layout $block]

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cells {}
if { [info exists ::env(AOE_HOLD_DELAY_CELLS)] } {
  set delay_cells $::env(AOE_HOLD_DELAY_CELLS)
}

# sum of the misses below the margin over all endpoints, in ps
proc aoe_eco_vt_cost { path_delay margin { scope {} } } {
  set cost 0.0
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $margin {*}$scope \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cost [expr { $cost + $margin - [$path_end slack] * 1e12 }]
  }
  return $cost
}

# worst slack over an instance's data pins, in ps
proc aoe_eco_vt_slack { inst property } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# cells on the data part of a path, endpoint first
proc aoe_eco_vt_cells { path } {
  set cells {}
  foreach pin [$path pins] {
    if { [$pin is_top_level_port] || [get_property $pin is_clock] } {
      break
    }
    if { [$pin is_driver] } {
      lappend cells [$pin instance]
    }
  }
  return $cells
}

# The next flavour of the same cell: R, L and SL in order of speed. A flavour on the dont-use list
# is skipped, except the delay cells, which the hold repair of the flow may use too, and cells that
# the list bars only from synthesis's choice, such as the scan flops that the flow swaps in (the
# instance's own cell matches the same pattern).
proc aoe_eco_vt_flavour { master direction allowed } {
  global db
  if { ![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set order {R L SL}
  set index [expr { [lsearch $order $vt] + ($direction eq "faster" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set target ${base}_[lindex $order $index]
  if { [$db findMaster $target] eq "NULL" || [get_lib_cells -quiet $target] eq "" } {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $target] && ![string match $pattern $master] } {
      set free 0
      foreach delay_cell $allowed {
        if { [string match $delay_cell $target] } {
          set free 1
        }
      }
      if { !$free } {
        return ""
      }
    }
  }
  return $target
}

# Swaps cells on the worst path of every endpoint below the margin, one at a time, and keeps a swap
# only if it lowers the misses of its own kind, leaves those of the other kind no higher, and leaves
# the other kind's slack through the cell above its margin.
proc aoe_eco_vt_pass { path_delay { extra 0 } { scope {} } } {
  global setup_margin hold_margin delay_cells swaps
  if { $path_delay eq "max" } {
    lassign [list [expr { $setup_margin + $extra }] $hold_margin min slack_min faster {}] \
      margin other_margin other_delay other_slack direction allowed
  } else {
    lassign [list [expr { $hold_margin + $extra }] $setup_margin max slack_max slower $delay_cells] \
      margin other_margin other_delay other_slack direction allowed
  }
  set cost [aoe_eco_vt_cost $path_delay $margin $scope]
  set other_cost [aoe_eco_vt_cost $other_delay $other_margin]
  set tried [dict create]
  set path_ends [find_timing_paths -path_delay $path_delay -slack_max $margin {*}$scope \
                   -group_path_count 100000 -endpoint_path_count 1]
  puts [format "eco vt: %d endpoints below %s ps (%s), %.1f ps below in all" \
    [llength $path_ends] $margin $path_delay $cost]
  set path_scope {}
  if { [lindex $scope 0] eq "-through" } {
    set path_scope $scope
  }
  foreach endpoint [lmap path_end $path_ends { $path_end pin }] {
    set name [get_full_name $endpoint]
    while { 1 } {
      set path_end [lindex [find_timing_paths -path_delay $path_delay -to $endpoint {*}$path_scope \
                              -group_path_count 1 -endpoint_path_count 1] 0]
      if { $path_end eq "" || [$path_end slack] * 1e12 >= $margin } {
        break
      }
      set swapped 0
      foreach inst [aoe_eco_vt_cells [$path_end path]] {
        set master [get_property $inst ref_name]
        set key "[get_full_name $inst] $master"
        if { [dict exists $tried $key] } {
          continue
        }
        dict set tried $key 1
        if { [[sta::sta_to_db_inst $inst] isDoNotTouch] } {
          continue
        }
        set target [aoe_eco_vt_flavour $master $direction $allowed]
        if { $target eq "" } {
          continue
        }
        replace_cell $inst $target
        set new_cost [aoe_eco_vt_cost $path_delay $margin $scope]
        set new_other_cost [aoe_eco_vt_cost $other_delay $other_margin]
        set through [aoe_eco_vt_slack $inst $other_slack]
        if { $new_cost < $cost - 0.01 && $new_other_cost <= $other_cost + 0.01
             && $through >= $other_margin } {
          puts [format "eco vt: %s %s to %s for %s, %.1f ps below %s ps left" \
            [get_full_name $inst] $master $target $name $new_cost $margin]
          set cost $new_cost
          set other_cost $new_other_cost
          dict incr swaps $path_delay
          set swapped 1
          break
        }
        replace_cell $inst $master
      }
      if { !$swapped } {
        break
      }
    }
  }
  puts [format "eco vt: %d swaps for %s, %.1f ps below %s ps left" \
    [dict get $swaps $path_delay] $path_delay $cost $margin]
}

set swaps [dict create max 0 min 0]
aoe_eco_vt_pass max

# A hardened block's Liberty view carries none of the SDC's derates on the block's own clock and
# data, so paths into and out of its pins read optimistic at the slow corner against flat timing
# (aoe_slice's rd_data on top-15: -35 ps flat where the top read +6 ps). AOE_ECO_BLOCK_MARGIN adds
# that much setup margin on paths that end at a block's inputs or start at its outputs.
set block_margin 0
if { [info exists ::env(AOE_ECO_BLOCK_MARGIN)] && $::env(AOE_ECO_BLOCK_MARGIN) ne "" } {
  set block_margin $::env(AOE_ECO_BLOCK_MARGIN)
}
if { $block_margin > 0 } {
  set block_inputs {}
  set block_outputs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [lsearch -glob $::env(AOE_ECO_BLOCK_MASTERS) $master] >= 0 } {
      set cell [get_cells [$inst getName]]
      lappend block_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
      lappend block_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  puts "eco vt: [llength $block_inputs] input and [llength $block_outputs] output pins of\
    $::env(AOE_ECO_BLOCK_MASTERS) with $block_margin ps more setup margin"
  aoe_eco_vt_pass max $block_margin [list -to $block_inputs]
  aoe_eco_vt_pass max $block_margin [list -through $block_outputs]
}
aoe_eco_vt_pass min

aoe_eco_timing after
puts "eco vt: [dict get $swaps max] cells made faster for setup, [dict get $swaps min] slower for hold"
aoe_eco_check_layout $block $layout

# Hold misses that no swap mended, where the slowest flavour is already in place (rel-4 and rel-5:
# link_wr_data inputs whose buffer was R), get a delay cell before their endpoint or on their own
# branch, the smallest of AOE_ECO_HOLD_CELLS that reaches the margin with setup kept
# (flow/hooks/port_hold.tcl). Input paths are counted as sign-off counts them, against the register
# that a one-corner session picks. The cells go into the gaps that the fillers leave, every other cell
# locked, and eco_route.tcl routes their nets; without a miss the swapped database goes on as it is.
set hold_cells {}
if { [info exists ::env(AOE_ECO_HOLD_CELLS)] } {
  set hold_cells $::env(AOE_ECO_HOLD_CELLS)
}
set groups [aoe_port_hold_groups]
set misses [aoe_port_hold_slacks $groups $hold_margin]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set name [get_full_name [$path_end pin]]
  if { [$start is_top_level_port] || [dict exists $misses $name] } {
    continue
  }
  dict set misses $name [list [expr { [$path_end slack] * 1e12 }] all [get_full_name $start] \
    [$path_end pin] "" [$path_end pin]]
}
puts "eco hold: [dict size $misses] endpoints below $hold_margin ps after the swaps"
if { [dict size $misses] > 0 && [llength $hold_cells] > 0 } {
  aoe_port_hold_table $groups "eco before delay cells"
  set snapshot [aoe_eco_snapshot $block]
  log_cmd remove_fillers
  # a detailed placement with every cell locked readies the placer, which legalizes each inserted cell
  foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
  }
  log_cmd detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [lindex [dict get [lindex $layout 0] [$inst getName]] 3]
  }
  log_cmd global_route -start_incremental
  set lib_cells [get_lib_cells $hold_cells]
  unset_dont_use $lib_cells
  set inserted [aoe_port_hold_insert $groups $misses $hold_margin $setup_margin 10 $hold_cells aoe_eco_hold]
  set_dont_use $lib_cells
  aoe_eco_timing "after delay cells, new nets without parasitics"
  aoe_port_hold_table $groups "eco after delay cells"
  puts "eco hold: [llength $inserted] delay cells"
  aoe_eco_settle $block $snapshot
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
} else {
  # the routed database for the flow's finish, which fills no further gaps
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
