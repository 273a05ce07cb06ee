# Timing ECO on the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
source [file join [file dirname [info script]] pin_tips.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_adjustments [dict replace $route_adjustments met1 0.35]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extract each corner with the PDK's rules and cut resistances (ohms), as sign-off does.
# extract_parasitics rewrites every wire it measures, and the router of this OpenROAD
# reads a turn into an extended point of such a wire as one diagonal segment (DRT-1010).
# Each wire is therefore copied before extraction and put back afterwards, and the
# technology's own cut resistances are restored.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set extraction_rules {slow max fast min}
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
    global block tech cut_resistances extraction_rules
    set copies {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend copies $net $copy
    }
    set original {}
    foreach {layer ohms} $cut_resistances {
        set cut [$tech findLayer $layer]
        dict set original $layer [$cut getResistance]
        $cut setResistance $ohms
    }

    foreach {corner rules} $extraction_rules {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(REPORTS)/${name}_$corner.spef
        read_spef -corner $corner $::env(REPORTS)/${name}_$corner.spef
    }

    dict for {layer ohms} $original {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach {net copy} $copies {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/5_3_eco_${stage}_drv.rpt
}

# Nets that repair changes have no extraction: estimate them from placement. The estimate
# is set before the extracted SPEF is read, which then stands for every other net.
estimate_parasitics -placement
extract_corners 5_3_eco_before
report_corners before

# Note each cell's master, pins and place, so that new, resized, reconnected and moved
# cells can be told apart. Timing repair also swaps the inputs of cells it keeps.
proc cell_state {inst} {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend state [[$iterm getMTerm] getName]=[$net getName] }
    }
    return $state
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair slew and load, then setup at ss and hold at both corners, on the extracted wires
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
set eco_hold_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the changed cells only. Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# Keep the reset bars' ends off the gcell lines (DRT-1231). A cell moved here counts as
# changed below, so its nets are routed again.
clear_pin_tips [$block getInsts]
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added, resized, reconnected or moved"

# Collect the nets on changed cells
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets [$net getName] $net
    }
}

# Take up their wires and route them again
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"

# Route every net globally again, the nets with least slack first. Incremental global
# routing adds the changed nets to a grid that the others already fill, and east of the
# core's centre it sent them round the congestion: in r18 a net whose pins span 485 by
# 62 um got guides over 1,290 by 1,297 um and 1.24 pF, and setup at ss went from -0.015 ns
# after repair to -4.593 ns after routing. A plain full global routing (r18e) sent another
# net round instead (0.978 pF, -7.924 ns). With the critical nets first, each of the four
# nets stayed within 152 um of its pins' box. The routed nets keep their wires.
set eco_route_end_iteration 8
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -critical_nets_percentage $route_critical_nets

route_again -or_seed 1 -droute_end_iter $eco_route_end_iteration \
    -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -verbose 1

# List the antenna violations of the new wires without repairing them. After
# repair_antennas, a second detailed routing in this session stops on DRT-0352, because
# the incremental global routing above leaves its guides marked congested.
check_antennas -report_file $::env(REPORTS)/5_3_antennas.rpt

extract_corners 5_3_eco_after

# Route the open nets once more. In r18 and r18e this routing took away the core_clk root's
# met4 trunk and left its vias, with no violation reported. Their guides are still held.
set open [open_nets]
if {[llength $open]} {
    foreach net $open {
        puts "eco: [$net getName] is open, routed again"
        odb::dbWire_destroy [$net getWire]
    }
    if {[catch {
        route_again -or_seed 1 -droute_end_iter $eco_route_end_iteration \
            -output_drc $::env(REPORTS)/5_3_eco_open_drc.rpt -verbose 1
    } message]} {
        puts "eco: routing the open nets again failed: $message"
    }
    extract_corners 5_3_eco_after
    puts "eco: [llength [open_nets]] nets open after routing them again"
}
report_corners after

write_db $::env(OUTPUT_DB)
