# Hand-off view read-back

set view $::env(VIEW)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set root [file dirname [file dirname [file normalize [info script]]]]
set build [file join $root build/flow]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Load the view
puts "readback: loading the $view view at $corner"
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
if {$view eq "flat"} {
    foreach lib [glob $build/kit/*_TT_1p8V_25C.lib] { read_liberty $lib }
    read_db $build/6_final.odb
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $views/cleburne_sla.lef
    read_liberty $views/cleburne_sla_$corner.lib

    # Build a top that passes every port straight to one instance, from the netlist's declarations
    set channel [open $views/cleburne_sla.v]
    set declarations {}
    set connections {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    close $channel
    set top [file join [file dirname $::env(OUT)] readback_top.v]
    set channel [open $top w]
    puts $channel "module readback_top ([join [lmap item $connections { regsub {^\.(\w+)\(.*$} $item {\1} }] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  cleburne_sla u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design readback_top

    # List the abstract's pins by edge and layer, and any obstruction within a pin's clearance
    set master [[ord::get_db] findMaster cleburne_sla]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set lines [list "size [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]"]
    set sides {}
    set obstructions [$master getObstructions]
    set clearances {met2 0.28 met3 0.40 met5 1.60}
    set blocked 0
    foreach mterm [$master getMTerms] {
        set name [regsub {\[\d+\]$} [$mterm getName] {}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set edge inside
                if {[$box xMin] == 0} { set edge west }
                if {[$box xMax] == $width} { set edge east }
                if {[$box yMin] == 0} { set edge south }
                if {[$box yMax] == $height} { set edge north }
                if {$edge eq "inside" && [$mterm getSigType] in {POWER GROUND}} { set edge straps }
                dict incr sides [list $name [$mterm getSigType] $edge $layer]
                set clearance [expr {round([dict get $clearances $layer] * $dbu) - 1}]
                foreach obstruction $obstructions {
                    if {[[$obstruction getTechLayer] getName] ne $layer} continue
                    if {[$obstruction xMin] < [$box xMax] + $clearance && [$obstruction xMax] > [$box xMin] - $clearance &&
                        [$obstruction yMin] < [$box yMax] + $clearance && [$obstruction yMax] > [$box yMin] - $clearance} {
                        incr blocked
                    }
                }
            }
        }
    }
    dict for {key count} $sides { lappend lines "pin [join $key] $count" }
    set layers {}
    foreach obstruction $obstructions { dict incr layers [[$obstruction getTechLayer] getName] }
    dict for {layer count} $layers { lappend lines "obstruction $layer $count" }
    lappend lines "pin shapes within clearance of an obstruction: $blocked"
    set channel [open [file rootname $::env(OUT)].lef.txt w]
    puts $channel [join $lines \n]
    close $channel
}

# Time every boundary from the clock pins, without derates or uncertainty
set periods {core_clk 12.056e-9 fb_clk 24.112e-9 ring_clk 50.0e-9}
dict for {clock period} $periods {
    create_clock -name $clock -period [expr {$period * 1e9}] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
    if {![dict exists $periods [get_name $port]]} { lappend data_inputs $port }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]

set groups {
    frame_in {frame_data[*] frame_valid} core_clk
    thru_in {thru_in_data[*] thru_in_valid} core_clk
    fb_in {fb_data[*] fb_valid} fb_clk
    frame_out {frame_ready} core_clk
    thru_out {thru_out_data[*] thru_out_valid} core_clk
    lane_data {lane_data[*]} core_clk
    txclk {txclk[*]} core_clk
}
foreach {group patterns clock} $groups {
    set ports [get_ports $patterns]
    if {[string match *_in $group]} {
        set_input_delay 0.0 -clock $clock $ports
    } else {
        set_output_delay 0.0 -clock $clock $ports
    }
}

# Read the parasitics after the port loads
if {$view eq "flat"} {
    read_spef $views/cleburne_sla_$corner.spef
}

# Measure each port: setup and hold at the pin for inputs, clock to output for outputs
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
set figures {}
proc keep {port figure value} {
    global figures
    set key [list $port $figure]
    if {![dict exists $figures $key] || $value > [dict get $figures $key]} { dict set figures $key $value }
}
foreach {group patterns clock} $groups {
    puts "readback: timing $group"
    set ports [get_ports $patterns]
    if {[string match *_in $group]} {
        # Launch at the rising edge, time 0, and capture at the edge after it (setup) or at
        # the edge before that (hold), so each figure is the slack's distance from that edge
        set period [dict get $periods $clock]
        foreach side {max min} figure {setup hold} {
            foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
                set edge [$end target_clk_edge]
                set capture [expr {[$edge time] == 0 ? $period : [$edge time]}]
                if {$side eq "min"} { set capture [expr {$capture - $period}] }
                set value [expr {$side eq "max" ? $capture - [$end slack] : -$capture - [$end slack]}]
                set port [get_full_name [get_property $end startpoint]]
                keep "$group $port" ${figure}_[expr {[$edge time] == 0 ? "rise" : "fall"}] $value
            }
        }
    } else {
        foreach side {max min} figure {tco_max tco_min} {
            foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                set data [$end data_arrival_time]
                set port [get_full_name [get_property $end endpoint]]
                # Keep the earliest arrival for the min figure by storing it negated
                keep "$group $port" $figure [expr {$side eq "max" ? $data : -$data}]
            }
        }
    }
}

# Write one line per port and figure
set channel [open $::env(OUT) w]
dict for {key value} $figures {
    lassign $key where figure
    lassign $where group port
    if {$figure eq "tco_min"} { set value [expr {-$value}] }
    puts $channel [join [list $view $corner $group $port $figure [ns $value]] \t]
}
close $channel
puts "readback: [dict size $figures] figures in $::env(OUT)"
