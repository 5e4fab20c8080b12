# nets named like instances, renamed before the final netlist is written
source $::env(AOE_ROOT)/flow/hooks/net_names.tcl

# the platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
