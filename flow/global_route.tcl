# Global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] pin_tips.tcl]

# Route signals on met1 to met4 and clocks on met3 and met4; met5 carries power only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Reserve part of the lower layers for pin access and the detailed router's detours.
# The SRAM channels and the rails crowd met1 and met2 most. The router reserves less of
# met1 than placement assumes: with 45% the mouth of the east gap between FB2 and FB3
# overflowed in all 50 rounds (1,045 overflows on the trial placement of r17), and with 35%
# r17's own placement routed without overflow in 11 minutes.
set route_adjustments [dict replace $route_adjustments met1 0.35]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route. Overflow left after the iterations is reported and left to the detailed router,
# whose violations sign-off judges. Ten congestion iterations left routes across FB0 and
# CR_REF on met1 and met2, which the detailed router cannot take back.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose \
    -critical_nets_percentage $route_critical_nets

# Legalize what repair added. A buffer that repair puts on a long wire over an SRAM can lie
# farther from a free site than the placer's default reach, so a failure is retried wider.
proc legalize_new_cells {} {
    if {[catch {detailed_placement} message]} {
        puts "global_route: $message, legalizing again with a wider reach"
        detailed_placement -max_displacement {3000 600}
    }
}

puts "global_route: before repair"
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Slew and load are left to the ECO on the extracted wires. On the global routes a pass
# of repair_design took over an hour for 115,000 nets and had repaired 164 of them after
# the first 42,000 (r16).

# Repair setup, then hold, on global-route parasitics. The setup repair is bounded: on
# r13's first global routing it held on one correlator endpoint for over 275 iterations of
# about 4 s each, inserting and removing the same buffers, and never reached the others.
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -global_routing
set route_setup_iterations 200
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_iterations $route_setup_iterations -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose
global_route -start_incremental
legalize_new_cells
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS)/5_1_congestion_timing.rpt
check_placement -verbose

# Repair slew and load on the global routes. In r17 the ECO found 952
# slew violations on the extracted wires, 338 of them at diode pins, up to 5.95 ns against
# 0.75. Placement estimates miss most of them (62 found in r18's first try, 829 left on the
# global routes), and repair on the global routes' own estimate took over an hour (r16) or
# stopped on GRT-0183 in the incremental router. The global routes' parasitics are
# therefore written and read back as SPEF, and the nets that repair changes are estimated
# from placement: on r18's global routes this took 36 s and left 151 of 768 violations,
# with setup at ss from -1.30 to -0.14 ns. Setup and hold are then repaired on the same
# parasitics.
estimate_parasitics -global_routing -spef_file $::env(REPORTS)/5_1_grt.spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/5_1_grt_$corner.spef
}
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_iterations $route_setup_iterations
repair_timing -hold -hold_margin $hold_repair_margin
legalize_new_cells

# Keep the reset bars' ends off the gcell lines, so that the ECO's and the antenna stage's
# routing can reach them (DRT-1231).
clear_pin_tips [$block getInsts]
check_placement -verbose

# Route every net globally again, the nets with least slack first. Incremental routing of
# the changed nets sent some of them round the congestion east of the core's centre
# (r18: one net's guides reached the core's north-east corner, and setup on the global
# routes went from -1.56 to -3.75 ns).
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $::env(REPORTS)/5_1_congestion_design.rpt -critical_nets_percentage $route_critical_nets

# Repair antennas on the global routes, jumpers to a higher layer first and diodes for the
# rest. Most violations are long nets into one flip-flop input, whose ratio one diode does
# not bring under the rule, so each took up to 66 diodes (r11). A margin of 50% inserted
# 13,107 diodes (r13) and one of 30% 10,814 with 23 nets still failing (r11), so the
# margin only covers the global routes' estimate, and the antenna stage after the ECO
# repairs what the routed wires still break.
set antenna_ratio_margin 10
#
# The repair runs on the final routes. Run before the full routing, as up to r19, it lost
# its jumpers and the routes moved off its diodes: r19's detailed routing had 663 nets over
# the rule, against 240 in r18, whose changed nets alone were routed again, and a second
# repair after the full routing added 1,798 diodes to the first 4,653 (r20's trial,
# setup at ss -1.45 ns against -1.00 ns). Placed cells are locked, so that the diodes'
# legalization does not turn mirrored cells back. Slew on the diodes' nets is left to the
# ECO, which repairs it on the extracted wires.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the routes that cross an SRAM. The SRAMs obstruct met1 to met3 almost edge to
# edge, so such a route ends as shorts on the macro's inner metal. The inset of two gcells
# keeps pin access at the edges out of the count.
set inset [expr {round($sram_route_inset * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set crossings 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {met1 met2 met3}} continue
        set box [$guide getBox]
        set hit ""
        foreach inst $srams {
            set macro [$inst getBBox]
            if {[$box xMax] > [$macro xMin] + $inset && [$box xMin] < [$macro xMax] - $inset &&
                [$box yMax] > [$macro yMin] + $inset && [$box yMin] < [$macro yMax] - $inset} {
                set hit $inst
                break
            }
        }
        if {$hit ne ""} {
            puts "global_route: [$net getName] crosses [$hit getName] on [[$guide getLayer] getName]"
            incr crossings
            break
        }
    }
}
puts "global_route: $crossings nets routed across an SRAM"

puts "global_route: after repair"
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
