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

# Note each cell's place and orientation, so that the cells that the diodes' legalization
# moves can be told apart
proc cell_places {} {
    global block
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Cells on a clock net: registers, clock gates and the trees' buffers
set clocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clocked $inst
            break
        }
    }
}

# repair_antennas legalizes the whole layout for its diodes. With every placed cell locked
# (r19), 11 of 321 diodes found no site and the stage stopped on DPL-0036. Only the cells
# on clock nets are locked now, which keeps the registers that clear_pin_tips mirrored and
# the trees' wires (the ECO's routing of the core_clk root left it open in r18). The wires
# of every net on a moved cell are taken up, so that the routing below reaches the pins
# where they now are.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    set before [cell_places]
    foreach inst $clocked { $inst setPlacementStatus LOCKED }
    set failed [catch { repair_antennas -ratio_margin 10 } message]
    foreach inst $clocked { $inst setPlacementStatus PLACED }

    # In r19 the legalizer found no site within its reach for 11 diodes of one net, and
    # repair_antennas stopped before it routed the diodes' nets. Place the new diodes with
    # a longer reach, every other cell held, and route every net globally again.
    if {$failed} {
        if {![string match *DPL-0036* $message]} { error $message }
        puts "antennas: $message; the new diodes are placed with a longer reach"
        set held {}
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement -max_displacement {2000 400}
        foreach inst $held { $inst setPlacementStatus PLACED }
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        foreach {layer adjustment} [dict replace $route_adjustments met1 0.35] {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
            -critical_nets_percentage $route_critical_nets
    }
    clear_pin_tips [$block getInsts]
    check_placement -verbose
    set nets [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "antennas: round $round, $moved cells moved, [dict size $nets] nets routed again"
    if {[count_pin_tips [$block getInsts]] > 0} {
        puts "antennas: a reset bar ends on a gcell line, its routing may stop on DRT-1231"
    }
    route_again -or_seed 1 -droute_end_iter $antenna_route_end_iteration \
        -output_drc $::env(REPORTS)/5_4_antenna_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_4_antennas.rpt

write_db $::env(OUTPUT_DB)
