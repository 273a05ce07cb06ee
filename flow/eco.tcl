# Timing ECO on the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires with the platform's rules, as the views do, and give the
# result to both corners. Extracted in the session alone, the slow corner kept no wire
# parasitics and read 3.4 ns better than sign-off.
define_process_corner -ext_model_index 0 nominal
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $::env(REPORTS)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORTS)/$name.spef
    }
}
extract_routed 5_3_eco_before

puts "eco: before"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and the net on each of its pins, so that new, resized and
# reconnected cells can be told apart. Repair also swaps the inputs of unchanged cells and
# moves loads to clones, and the wires of those nets then end at the wrong pins (DRT-1010).
proc connections {inst} {
    set pins [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName]=[$net getName] }
    }
    return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [connections $inst]
}

# Repair slew and load, then setup at ss and hold at both corners, on the extracted wires
global_route -start_incremental
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin -verbose
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -verbose
set eco_hold_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Legalize the changed cells only. Every other cell is locked, so that its wires stay valid.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [connections $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] cells added, resized or reconnected"

# Take up the wires of every net on a changed cell, and route those nets again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"
set eco_route_end_iteration 8
global_route -end_incremental -allow_congestion
detailed_route -or_seed 1 -droute_end_iter $eco_route_end_iteration \
    -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -verbose 1

# Repair what the new wires break of the antenna rules
if {[check_antennas]} {
    repair_antennas -ratio_margin 10
    detailed_route -or_seed 1 -droute_end_iter $eco_route_end_iteration \
        -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_3_antennas.rpt

puts "eco: after"
extract_routed 5_3_eco_after
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $::env(OUTPUT_DB)
