# Constraints and wire parasitics for the timed stages

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Scale the slow corner's wire parasitics up to sign-off's maximum extraction. With the
# platform's values the global-route estimate of the second whole run's final layout read
# -1.25 ns where sign-off read -1.88 ns, and the placement estimate -0.54 ns, so repair
# stopped short. The scales make the estimates no better than sign-off on the worst paths.
# Clock wires keep the platform's placement value, which came within 50 ps of the routed
# tree's latest arrival at ss.
set rc_file [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
set layer_rc [dict create]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
        dict set layer_rc $layer [list $capacitance $resistance]
        set_layer_rc -corner slow -layer $layer -capacitance [expr {$capacitance * [lindex $rc_scale_routed 0]}] \
            -resistance [expr {$resistance * [lindex $rc_scale_routed 1]}]
    }
}
close $rc_file
foreach {via resistance} $slow_via_resistance {
    set_layer_rc -corner slow -via $via -resistance $resistance
}
lassign [dict get $layer_rc met1] capacitance resistance
set_wire_rc -signal -corner slow -capacitance [expr {$capacitance * $rc_scale_placed}] -resistance $resistance

# Leave the lane windows out of the flow's repair. With the slow and fast corners in one
# session, each generated txclk clock takes the fast corner's latency against slow data,
# so these checks read up to 3 ns wrong. The lane skew report and sign-off time them one
# corner at a time; the lane's structure (one leaf, matched flip-flops and buffers) is
# what meets them.
if {$mode eq "func" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_false_path -to [get_ports {lane_data[*]}]
}

# Leave setup from the scan controls out of the flow's repair. They stay free here so that
# shift paths get hold repair, but both are static in functional operation, and sign-off
# holds them by case analysis in each mode.
set_false_path -setup -from [get_ports {scan_en test_mode}]
