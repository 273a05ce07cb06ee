# Parasitics and Liberty view of one corner

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load this corner's library alone. With several corners in one session, the fast view
# would take the slow corner's clock-to-output.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# Set the cut resistances that sign-off uses, in ohms per cut
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract with the kit's calibrated rules for the corner
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
puts "views: extracting $corner with the $rules rules"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $views/cleburne_sla_$corner.spef

# Keep the driving cell off the clock ports. The model counts a clock port's driver into
# every arc, and the integrator's own clock tree drives these pins.
set clock_ports {core_clk fb_clk ring_clk}
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {
    set data_ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_name $port] ni $::clock_ports} { lappend data_ports $port }
    }
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $data_ports
}

# Read the functional constraints on the built tree. The scan controls stay free, so that
# the scan ports keep their arcs.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# Drop the lane clocks defined on the txclk ports. The model would relate each txclk pin to
# itself, and the integrator defines them again on the instance pins, where they follow
# the model's clock-to-output from core_clk.
delete_generated_clock [get_clocks txclk*]

# Read the parasitics after the port loads. The timer keeps each net's reduced model from
# its first delay calculation, and the model must not count the SDC's output load, which
# it leaves to its load tables.
read_spef $views/cleburne_sla_$corner.spef

puts "views: writing the $corner timing model"
write_timing_model -library_name cleburne_sla_$corner $views/cleburne_sla_$corner.lib
