# the flow's own drop analysis of the placed partition with the core's M5 straps at another pitch
# (AOE_GRID_PITCH, um), typical corner, vectorless with 0.2 activity at the inputs; an estimate to
# set the pitch by, not the sign-off figure, which takes the workload's activity and 1.2 mW a macro
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(AOE_SDC)
set_case_analysis 0 [get_ports scan_en]

set pitch $::env(AOE_GRID_PITCH)
set script [open $::env(PDN_TCL)]
set grid [read $script]
close $script
if { ![regsub -- {-layer M5 -width 0.12 -spacing 0.072 -pitch [0-9.]+} $grid \
        "-layer M5 -width 0.12 -spacing 0.072 -pitch $pitch" grid] } {
  utl::error FLW 970 "no core M5 strap in $::env(PDN_TCL)"
}
pdngen -ripup
pdngen -reset
eval $grid
pdngen

estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
