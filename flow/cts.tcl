# Clock trees

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

foreach name {clock_cluster_size clock_cluster_diameter gate_cluster_size gate_leaf_size gate_leaf_diameter trunk_buffer_spacing branch_distance} {
    if {[info exists ::env([string toupper $name])]} { set $name $::env([string toupper $name]) }
}

set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Split a list of pins into groups of at most size pins by halving along the longer side
proc split_pins {pins size} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set points {}
    foreach pin $pins {
        lassign [$pin getAvgXY] - x y
        lappend points [list $pin $x $y]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 $half-1] $size] [split_pins [lrange $sorted $half end] $size]]
}

# Give each lane output register the same load: its pin's buffer and, for the scan path
# to the next register of its chain, a buf_2 beside it. The scan path otherwise loaded
# some registers with a long wire and put their pins 0.5 ns after txclk at ss.
proc lane_output_registers {block lane} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "g_lane\\\[$lane\\\].u_lane.u_out." [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 9} { error "cts: lane $lane has [llength $found] output registers, not 9" }
    return $found
}
set isolated 0
for {set lane 0} {$lane < 8} {incr lane} {
    foreach register [lane_output_registers $block $lane] {
        set output [[$register findITerm Q] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && ![string match output* [[$iterm getInst] getName]]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $loads]} continue
        lassign [$register getLocation] x y
        set name lane${lane}_scan_[incr isolated]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_buffer -net_name ${name}_net
    }
}
puts "cts: $isolated lane output registers given a scan buffer"

# Clone each clock gate that drives more than one leaf's worth of registers, one gate for
# each group of nearby registers. Every gate then drives its registers directly as a leaf
# of the core_clk tree. A gate left whole needs a tree of its own below it, which put its
# registers up to 1.4 ns behind the ungated ones at ss.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [$gate_master getName]} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[[$iterm getInst] getName] ne [$gate getName]} { lappend loads $iterm }
    }
    set groups [split_pins $loads $gate_cluster_size]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$gate getName]_clone_$index
        set clone [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
    }

    # Move the original to the centre of the group that it keeps
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    set kept [llength [lindex $groups 0]]
    if {$kept} { $gate setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}] }
}
puts "cts: [llength $gates] clock gates, $clones clones added"

# Find the core_clk pin on the north edge and move every load to the root net that the
# tree builder starts from
set clock_port [$block findBTerm core_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]
puts "cts: core_clk pin at [format %.1f [expr {$pin_x / double($dbu)}]] um, [llength $sinks] loads"
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}

# Build the trunk from the pin down the gap between CR_REF and CR_FB. Its buffers stand
# evenly from just inside the core's top edge, and the last drives the root net, whose
# first buffer the tree builder puts at the core's centre.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set top_y [expr {[$core yMax] - [microns $trunk_top_inset]}]
set count [expr {int(ceil(($top_y - $centre_y) / double([microns $trunk_buffer_spacing])))}]
set step [expr {($top_y - $centre_y) / double($count)}]
set driver_net $clock_net
set trunk_nets [list $clock_net]
for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$index]
    set y [expr {round($top_y - $index * $step)}]
    $buffer setLocation [expr {$pin_x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    if {$index == $count - 1} {
        set driver_net $root_net
    } else {
        set driver_net [odb::dbNet_create $block core_clk_trunk_net_$index]
        $driver_net setSigType CLOCK
        lappend trunk_nets $driver_net
    }
    [$buffer findITerm X] connect $driver_net
    puts "cts: trunk buffer $index at y [format %.1f [expr {$y / double($dbu)}]] um"
}
lappend trunk_nets $root_net
global_connect

# Legalize the gates and the trunk before the tree builder reads their places, and hold
# the trunk there: the tree builder otherwise moves the root net's driver to the centre.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
for {set index 0} {$index < $count} {incr index} {
    [$block findInst core_clk_trunk_$index] setPlacementStatus FIRM
}

# Build a tree for the core_clk root and the feedback and ring clocks. The clock gates
# are leaves of the core_clk tree and drive their registers without a tree of their own.
set tree_nets [list core_clk_root [[[$block findBTerm fb_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]]
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $gate_leaf_size \
    -macro_clustering_max_diameter $gate_leaf_diameter \
    {*}[expr {[info exists branch_distance] ? [list -branching_point_buffers_distance $branch_distance -distance_between_buffers $branch_distance] : {}}] \
    -apply_ndr none
repair_clock_nets

# Give the trunk double width and spacing
create_ndr -name trunk_double -spacing {*2} -width {*2}
foreach net $trunk_nets {
    assign_ndr -ndr trunk_double -net [$net getName]
}

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Put each lane's nine output registers on one leaf, the one that clocks most of them, so
# that txclk and its data leave on one clock edge at one time
set moved 0
for {set lane 0} {$lane < 8} {incr lane} {
    set counts {}
    set registers [lane_output_registers $block $lane]
    foreach register $registers {
        dict incr counts [[[$register findITerm CLK] getNet] getName]
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    foreach register $registers {
        set clock_pin [$register findITerm CLK]
        set old [$clock_pin getNet]
        if {[$old getName] eq $leaf} continue
        $clock_pin disconnect
        $clock_pin connect [$block findNet $leaf]
        incr moved
        # Remove a leaf buffer left with nothing to drive
        if {[llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
}
puts "cts: $moved lane output registers moved onto their lane's leaf"

# Put a chain of delay buffers in front of a clock pin, at x y
proc delay_clock_pin {iterm stages master prefix x y} {
    global block
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master ${prefix}_delay_$stage]
        set net [odb::dbNet_create $block ${prefix}_delayed_$stage]
        $net setSigType CLOCK
        set from [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $from
        [$buffer findITerm X] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# Median late arrival at ss over a list of clock pins
proc median_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "cts: no clock arrival found" }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]

# Delay the ungated register tree to the gated registers' median arrival at ss. The tree
# builder balances the register tree against the clock gates' inputs, so the registers
# behind each gate come later by the gate's own delay.
set ungated {}
set gated {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[string match *core_clk_root_regs* [get_full_name [get_nets -of_objects $pin]]]} {
        lappend ungated $pin
    } else {
        lappend gated $pin
    }
}
set target [median_arrival $gated]
set lead [expr {$target - [median_arrival $ungated]}]
set stages [expr {int(round($lead / $clock_delay_stage))}]
foreach iterm [[$block findNet core_clk_root_regs] getITerms] {
    if {[$iterm isOutputSignal]} { set regs_pin [[$iterm getInst] findITerm A] }
}
lassign [$regs_pin getAvgXY] - x y
delay_clock_pin $regs_pin $stages $delay_master regs_root $x $y
puts "cts: gated registers' median [format %.3f $target] ns at ss, [llength $ungated] ungated registers lead by [format %.3f $lead] ns, $stages delay stages"

# Delay each SRAM clock pin likewise, just outside the macro beside the pin
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk0} {
        set iterm [$inst findITerm $pin_name]
        set lead [expr {$target - [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]}]
        set stages [expr {int(round($lead / $clock_delay_stage))}]
        lassign [$iterm getAvgXY] - x y
        set box [$inst getBBox]
        set clearance [microns [expr {$macro_halo + 3.0}]]
        set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
            [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        switch [lindex [lsort -real -stride 2 -index 0 $gaps] 1] {
            west { set x [expr {[$box xMin] - $clearance}] }
            east { set x [expr {[$box xMax] + $clearance}] }
            south { set y [expr {[$box yMin] - $clearance}] }
            north { set y [expr {[$box yMax] + $clearance}] }
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $clearance)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $clearance)}]
        delay_clock_pin $iterm $stages $delay_master [string map {\\ {} . _} [$inst getName]]_$pin_name $x $y
        puts "cts: [$inst getName]/$pin_name leads by [format %.3f $lead] ns, $stages delay stages"
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report the trees with placement parasitics
report_clock_skew -setup
report_clock_latency -clock core_clk

write_db $::env(OUTPUT_DB)
