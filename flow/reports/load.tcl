# One corner's timing on one stage's database, as the flow's report targets read it:
# AOE_REPORT_CORNER (slow, typical or fast) and AOE_REPORT_STAGE (3_place, 4_cts, 5_1_grt, 6_final or
# 6_final_pre_eco). Parasitics: placement estimates (at 4_cts with the tree's clock wires on M5), the
# database's global routes at 5_1_grt, the flow's own extraction (the stage's .spef)
# after routing. One corner a session, parasitics before the SDC, as sign-off times them.
set corner $::env(AOE_REPORT_CORNER)
set stage $::env(AOE_REPORT_STAGE)
set macro_libs [lsort [glob -nocomplain $::env(AOE_BUILD)/macros/lib/*.lib]]
set block_libs {}
if { $::env(AOE_LEVEL) eq "top" } {
  set block_libs [list $::env(AOE_BUILD)/aoe_slice/aoe_slice_typical.lib]
}
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $macro_libs $block_libs] \
  fast $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
set db_file $::env(RESULTS_DIR)/$stage.odb
if { ![file exists $db_file] } {
  utl::error FLW 930 "$db_file is missing"
}
read_db $db_file
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
# The SDC after the parasitics where the layout has routes, as sign-off reads it: its port budgets count from
# the register nearest the mean clock arrival, which the wires move (read before them on rel-6's global
# route, the reference was picked 0.2 ps to 2 ps from the pick with them). The placement estimates need the
# clocks first, for the clock wires' layer.
proc aoe_report_read_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(AOE_SDC)
  set_propagated_clock [all_clocks]
}
if { $stage in {3_place 4_cts} } {
  aoe_report_read_sdc
}
switch -glob $stage {
  3_place {
    estimate_parasitics -placement
    set ::aoe_parasitics "placement estimate"
  }
  4_cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::aoe_parasitics "placement estimate, clock wires as M5"
  }
  5_1_grt {
    # the global routes stored in the database; read_guides would leave every wire at zero (GRT-0008)
    set unrouted 0
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 } {
        continue
      }
      if { [llength [$net getGuides]] == 0 } {
        incr unrouted
      } else {
        incr routed
      }
    }
    if { $routed == 0 || $unrouted > 0.01 * $routed } {
      utl::error FLW 931 "$stage: $unrouted nets without a global route, $routed with one"
    }
    estimate_parasitics -global_routing
    set ::aoe_parasitics "global-route estimate from the database's routes ($unrouted nets without one)"
  }
  6_final* {
    set spef $::env(RESULTS_DIR)/$stage.spef
    if { ![file exists $spef] } {
      utl::error FLW 932 "$spef is missing"
    }
    read_spef $spef
    set ::aoe_parasitics "the flow's extraction, $stage.spef"
  }
  default {
    utl::error FLW 933 "no parasitics for stage $stage"
  }
}
if { $stage ni {3_place 4_cts} } {
  aoe_report_read_sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc aoe_report_xy { inst } {
  global dbu
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# a pin's position: the middle of its shapes' bounds, or of its instance for a pin without shapes
proc aoe_report_iterm_xy { iterm } {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [aoe_report_xy [$iterm getInst]]
  }
  return [format "(%.1f, %.1f)" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# the instance that drives a net, or "" for a port
proc aoe_report_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}
