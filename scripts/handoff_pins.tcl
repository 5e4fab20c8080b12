# a level's abstract against each of its timing models, pin by pin; the supplies are left out, since
# write_timing_model lists them as plain inputs
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $::env(HANDOFF_BLOCK)]
if { $master eq "NULL" } {
  puts "check: no lef master $::env(HANDOFF_BLOCK)"
  puts "handoff: done"
  exit
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}

foreach library $::env(HANDOFF_MODELS) {
  set model [file tail $library]
  read_liberty $library
  set cell ""
  foreach candidate [get_lib_cells -quiet */$::env(HANDOFF_BLOCK)] {
    if { [get_property $candidate filename] eq $library } {
      set cell $candidate
    }
  }
  if { $cell eq "" } {
    puts "check: pins $model no cell"
    continue
  }
  set liberty_pins {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend liberty_pins [[$members next] name]
      }
      $members finish
    } elseif { [$port name] ni $supplies } {
      lappend liberty_pins [$port name]
    }
  }
  $ports finish
  set lef_only [lmap pin $lef_pins { expr { $pin in $liberty_pins ? [continue] : $pin } }]
  set liberty_only [lmap pin $liberty_pins { expr { $pin in $lef_pins ? [continue] : $pin } }]
  puts "check: pins $model [llength $lef_pins] [llength $liberty_pins] [llength $lef_only] [llength $liberty_only] [lrange [concat $lef_only $liberty_only] 0 2]"
}
puts "handoff: done"
