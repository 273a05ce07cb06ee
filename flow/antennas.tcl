# Antenna repair on the routed layout

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
source [file join [file dirname [info script]] pin_tips.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Repair and route again until the rule is met or the rounds run out. Each round reroutes
# only around the new diodes.
set antenna_route_end_iteration 10
# The number of reset bars that end within tip_limit past a gcell line (flow/pin_tips.tcl)
proc count_pin_tips {insts} {
    set lines [pin_tip_lines]
    set count 0
    foreach inst $insts {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        if {[pin_tip_found $lines $inst 0]} { incr count }
    }
    return $count
}

# repair_antennas legalizes the whole layout for its diodes, and the legalizer turns every
# cell that clear_pin_tips mirrored back to its row's orientation, under its wires. All
# placed cells are therefore locked while it runs.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas -ratio_margin 10
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[count_pin_tips [$block getInsts]] > 0} {
        puts "antennas: a reset bar ends on a gcell line, its routing may stop on DRT-1231"
    }
    route_again -or_seed 1 -droute_end_iter $antenna_route_end_iteration \
        -output_drc $::env(REPORTS)/5_4_antenna_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_4_antennas.rpt

write_db $::env(OUTPUT_DB)
