# Constraints and wire parasitics for the timed stages

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
