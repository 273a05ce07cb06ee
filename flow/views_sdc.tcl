# Constraints of one mode at one corner, as sign-off reads them

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# Load the corner's library and parasitics, since the port delays count from the mean
# clock arrival, which the SDC measures at this corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $views/cleburne_sla_$corner.spef

# Read the mode on the built tree with the sign-off settings, which hold the scan controls
# in func, and without the flow's own exceptions
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
puts "views: reading the $mode constraints at $corner"
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp -digits 6 $views/cleburne_sla_${mode}_$corner.sdc
