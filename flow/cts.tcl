# Clock trees

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Name a new cell after an instance without hierarchy or bus brackets. Brackets left in a
# flat name read as a bus index in the netlist and the SPEF, and sign-off then found no
# parasitics on 293 nets of the tree.
proc plain_name {name} {
    return [string map {\\ {} . _ [ _ ] _} $name]
}

foreach name {gate_cluster_size gate_cluster_span leaf_cluster_size leaf_cluster_span clock_tree_levels clock_balance_percentile} {
    if {[info exists ::env([string toupper $name])]} { set $name $::env([string toupper $name]) }
}

set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Split a list of pins into groups of at most size pins, each spanning at most span
# (half perimeter, dbu; 0 for no limit), by halving along the longer side
proc split_pins {pins size {span 0}} {
    if {[llength $pins] <= 1} { return [list $pins] }
    set points {}
    foreach pin $pins {
        lassign [$pin getAvgXY] - x y
        lappend points [list $pin $x $y]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $pins] <= $size && ($span == 0 || $width + $height <= $span)} { return [list $pins] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 $half-1] $size $span] [split_pins [lrange $sorted $half end] $size $span]]
}

# Split a list of pins into parts groups of equal count (parts a power of two)
proc split_count {pins parts} {
    if {$parts <= 1 || [llength $pins] <= 1} { return [list $pins] }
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
    return [concat [split_count [lrange $sorted 0 $half-1] [expr {$parts / 2}]] [split_count [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Median point of a list of pins
proc pins_median {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $pins] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Put a clock buffer at x y between a driving net and a list of input pins
proc drive_pins {master name net pins x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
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

# Clone each clock gate, one gate for each group of nearby registers, and put a leaf
# buffer beside each gate to drive its group. A clock gate cannot drive more than a few
# registers within the 150 ps clock-pin slew at tt, and a gate left whole needs a tree of
# its own below it, which put its registers up to 1.4 ns behind the ungated ones at ss.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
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
    set index 0
    foreach group [split_pins $loads $gate_cluster_size [microns $gate_cluster_span]] {
        if {$index == 0} {
            set clone $gate
            set net $gated_net
        } else {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_$index]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            incr clones
        }
        lassign [pins_median $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        drive_pins $leaf_master [$gate getName]_leaf_$index $net $group $x $y
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $clones clones added, each with a leaf buffer"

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

# Legalize the trunk, then hold it there through every legalization below
global_connect
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
for {set index 0} {$index < $count} {incr index} {
    [$block findInst core_clk_trunk_$index] setPlacementStatus FIRM
}

# Sort the root net's loads into the drivers of the last two levels: the clock gates with
# their leaf buffers, and a pass buffer and a leaf buffer for each lane's nine output
# registers, for each SRAM clock pin and for each group of nearby ungated registers. The
# pass buffer stands for the gate's delay.
set pass_master [[ord::get_db] findMaster $clock_pass_buffer]
proc leaf_pair {master name pins x y} {
    global pass_master root_net
    set pass [drive_pins $pass_master ${name}_pass $root_net {} $x $y]
    drive_pins $master ${name}_leaf [[$pass findITerm X] getNet] $pins $x $y
    return [$pass findITerm A]
}
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set tree_master [[ord::get_db] findMaster $clock_tree_buffer]
set leaf_pins {}
set lane_pins {}
set ungated {}
set srams {}
for {set lane 0} {$lane < 8} {incr lane} {
    foreach register [lane_output_registers $block $lane] {
        dict set lane_of [$register getName] $lane
    }
}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match core_clk_trunk_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq [$gate_master getName]} {
        lappend leaf_pins $iterm
    } elseif {[[$inst getMaster] isBlock]} {
        lappend srams $iterm
    } elseif {[dict exists $lane_of [$inst getName]]} {
        dict lappend lane_pins [dict get $lane_of [$inst getName]] $iterm
    } else {
        lappend ungated $iterm
    }
}
if {[dict size $lane_pins] != 8} { error "cts: lane output registers of [dict size $lane_pins] lanes are on core_clk's root" }

# Clock each lane's output registers from one leaf buffer, so that txclk and its data
# leave on one clock edge at one time
dict for {lane pins} $lane_pins {
    if {[llength $pins] != 9} { error "cts: lane $lane has [llength $pins] output registers on core_clk's root" }
    lassign [pins_median $pins] x y
    lappend leaf_pins [leaf_pair $leaf_master core_clk_lane${lane} $pins $x $y]
}

# Give each SRAM clock pin a buffer of its own just outside the macro
foreach iterm $srams {
    set inst [$iterm getInst]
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
    set name [plain_name [$inst getName]]_[[$iterm getMTerm] getName]
    lappend leaf_pins [leaf_pair $sram_master $name [list $iterm] $x $y]
}

# Group the ungated registers by place and give each group a leaf buffer
set index 0
foreach group [split_pins $ungated $leaf_cluster_size [microns $leaf_cluster_span]] {
    lassign [pins_median $group] x y
    lappend leaf_pins [leaf_pair $leaf_master core_clk_leaf_[incr index] $group $x $y]
}
puts "cts: [llength $leaf_pins] last-level drivers, $index of them for [llength $ungated] ungated registers"

# Build the levels between the trunk and the last-level drivers, top down. Each node splits
# its pins into groups of equal count, so that the buffers of one level carry like loads,
# and its children stand at their groups' median points. A node's buffers stand side by
# side, each driving at most limit children, to keep the long upper wires fast. The last
# level puts a buffer at the median of each group of at most limit pins.
proc build_node {pins levels net prefix x y} {
    global tree_master
    lassign [lindex $levels 0] fanout limit
    if {[llength $levels] == 1} {
        set parts 1
        while {[llength $pins] > $parts * $limit} { set parts [expr {$parts * 2}] }
        set index 0
        foreach group [split_count $pins $parts] {
            lassign [pins_median $group] group_x group_y
            drive_pins $tree_master ${prefix}_[incr index] $net $group $group_x $group_y
        }
        return
    }
    set groups [split_count $pins $fanout]
    set index 0
    for {set first 0} {$first < [llength $groups]} {incr first $limit} {
        set driver [drive_pins $tree_master ${prefix}_[incr index] $net {} $x $y]
        set child 0
        foreach group [lrange $groups $first [expr {$first + $limit - 1}]] {
            lassign [pins_median $group] group_x group_y
            build_node $group [lrange $levels 1 end] [[$driver findITerm X] getNet] ${prefix}_${index}_[incr child] $group_x $group_y
        }
    }
}
build_node $leaf_pins $clock_tree_levels $root_net core_clk_tree $pin_x $centre_y
puts "cts: core_clk tree of levels $clock_tree_levels from the core's centre"
global_connect

# Give the inverters that clock falling-edge registers a clock inverter's drive. Synthesis
# leaves an inv_1, which missed the clock-pin slew limit with eight registers behind it.
set clock_inverter [[ord::get_db] findMaster $clock_inverter_cell]
set resized 0
foreach inst [$block getInsts] {
    if {![regexp {__(clk)?inv_} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
            $inst swapMaster $clock_inverter
            incr resized
            break
        }
    }
}
puts "cts: $resized clock inverters resized to $clock_inverter_cell"

# Find the input pins that a net reaches through buffers, and the buffers on the way
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

# Rebuild the released core reset's distribution as a tree of the clock tree's shape. The
# buffering by gain after placement ran from the synchronizer across about 2 mm to the
# lanes in chains of up to 14 buffers, and missed recovery at ss by 0.97 ns. The widest
# net within a few cells of the synchronizer, behind its test bypass, is the one rebuilt.
set reset_net ""
set reset_loads {}
set frontier {}
foreach inst [$block getInsts] {
    if {[string first "u_core_rst.stage_q\[1\]" [string map {\\ {}} [$inst getName]]] == 0} {
        lappend frontier [[$inst findITerm Q] getNet]
    }
}
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
        set loads [lindex [buffered_loads $net] 0]
        if {[llength $loads] > [llength $reset_loads]} {
            set reset_net $net
            set reset_loads $loads
        }
        foreach iterm $loads {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
            }
        }
    }
    set frontier [lsort -unique $next]
}
if {$reset_net eq ""} { error "cts: no released core reset found behind u_core_rst.stage_q\[1\]" }
set removed 0
foreach buffer [lindex [buffered_loads $reset_net] 1] {
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$buffer getITerms] { $iterm disconnect }
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    incr removed
}
foreach iterm $reset_loads {
    if {[$iterm getNet] ne $reset_net} {
        $iterm disconnect
        $iterm connect $reset_net
    }
}
puts "cts: released core reset [$reset_net getName], [llength $reset_loads] loads, $removed buffers removed"

set reset_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set reset_leaf [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set reset_driver [lindex [lmap pin [$reset_net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0]
lassign [$reset_driver getLocation] x y
set reset_root [[[drive_pins $reset_buffer core_rst_root $reset_net {} $x $y] findITerm X] getNet]
set reset_leaves {}
set index 0
foreach group [split_pins $reset_loads $leaf_cluster_size [microns $leaf_cluster_span]] {
    lassign [pins_median $group] x y
    lappend reset_leaves [[drive_pins $reset_leaf core_rst_leaf_[incr index] $reset_root $group $x $y] findITerm A]
}
set clock_master $tree_master
set tree_master $reset_buffer
build_node $reset_leaves $clock_tree_levels $reset_root core_rst_tree [expr {([$core xMin] + [$core xMax]) / 2}] $centre_y
set tree_master $clock_master
foreach net [$block getNets] {
    if {[string match core_rst_* [$net getName]]} { $net setSigType SIGNAL }
}
puts "cts: released core reset rebuilt with $index leaf buffers"
global_connect

# Build small trees for the feedback and ring clocks
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
set tree_nets [list [[[$block findBTerm fb_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]]
set_routing_layers -clock $min_clock_layer-$max_routing_layer
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none

# Split the trees' nets whose loads spread wide. The tree builder gave the ring reset
# synchronizer at the top edge and ring line registers 690 um below it one leaf (r18e:
# 168.7 ps at tt on its clock pins, 815 um of wire). Each group of nearby loads gets its
# own buffer, one stage more than the rest of its tree.
set split_master [[ord::get_db] findMaster $clock_split_buffer]
foreach name $tree_nets {
    set nets [list [$block findNet $name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            # A tree buffer passes on; a dummy load (no output net) counts as a load
            if {[[$inst getMaster] getName] in $clock_buffers && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 2} continue
        set xs [lsort -integer [lmap pin $loads { lindex [$pin getAvgXY] 1 }]]
        set ys [lsort -integer [lmap pin $loads { lindex [$pin getAvgXY] 2 }]]
        if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= [microns $clock_split_span]} continue
        set groups [split_pins $loads $clock_cluster_size [microns $clock_cluster_diameter]]
        set index 0
        foreach group $groups {
            lassign [pins_median $group] x y
            drive_pins $split_master [plain_name [$net getName]]_split_[incr index] $net $group $x $y
        }
        puts "cts: [$net getName] split into [llength $groups] groups"
    }
}
repair_clock_nets

# Give the trunk double width and spacing
create_ndr -name trunk_double -spacing {*2} -width {*2}
foreach net $trunk_nets {
    assign_ndr -ndr trunk_double -net [$net getName]
}

# Legalize the clock buffers
detailed_placement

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

# Mean late arrival at ss over the clock pins below a last-level driver, through its leaf
# buffer
proc leaf_arrival {driver} {
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    set nets [list [[$driver findITerm $output] getNet]]
    set sum 0.0
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *clkbuf* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                continue
            }
            set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} { error "cts: no clock arrival behind [$driver getName]" }
    return [expr {$sum / $count}]
}

# Report the spread of core_clk arrivals at ss
proc report_arrivals {label} {
    set arrivals {}
    foreach pin [concat [all_registers -clock core_clk -clock_pins] [get_pins -of_objects [get_cells -filter "is_macro" *] -filter "name == clk0"]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    puts [format "cts: %s: core_clk at ss over %d pins: min %.3f, median %.3f, max %.3f, skew %.3f ns" $label $count \
        [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals "as built"

# Delay each last-level driver whose registers lead the late ones. The target is a high
# percentile of the drivers' arrivals, so that the insertion delay does not grow.
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set drivers {}
foreach pin $leaf_pins {
    set driver [$pin getInst]
    lappend drivers [list $driver [leaf_arrival $driver]]
}
set sorted [lsort -real -index 1 $drivers]
set target [lindex $sorted [expr {int([llength $sorted] * $clock_balance_percentile / 100.0)}] 1]
set delayed 0
foreach entry $drivers {
    lassign $entry driver arrival
    set stages [expr {int(round(($target - $arrival) / $clock_delay_stage))}]
    if {$stages < 1} continue
    set pin [expr {[$driver findITerm GCLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    lassign [$driver getLocation] x y
    delay_clock_pin $pin $stages $delay_master [plain_name [$driver getName]] $x $y
    incr delayed
}
puts [format "cts: %d of %d last-level drivers delayed toward %.3f ns at ss" $delayed [llength $drivers] $target]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "balanced"

# Report the trees with placement parasitics
report_clock_skew -setup
report_clock_latency -clock core_clk

write_db $::env(OUTPUT_DB)
