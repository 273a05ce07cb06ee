# Hand-off views: netlists and abstract

source [file join [file dirname [info script]] open.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the logical netlist without fill and tap cells. Antenna diodes stay in: each loads
# its net, and the parasitics name its pin.
puts "views: writing the netlists"
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} $views/cleburne_sla.v

# Write the physical netlist with supplies and every cell, for LVS
write_verilog -include_pwr_gnd $views/cleburne_sla.pg.v

# Write the abstract, then add the pins' antenna areas and replace its obstructions below
puts "views: writing the abstract"
set abstract $views/cleburne_sla.lef
write_abstract_lef -bloat_occupied_layers $abstract.raw

# Clear each pin by the widest spacing of its layer, which the router holds against a
# wide obstruction. Only the routing layers with pins get openings.
set clearances {met2 0.28 met3 0.40 met5 1.60}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set openings {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set clearance [expr {round([dict get $clearances $layer] * $dbu)}]
            set opening [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            # Open a supply strap along its whole row, so that the top can reach it from the die edge
            if {[$bterm getSigType] in {POWER GROUND}} {
                lset opening 0 [$die xMin]
                lset opening 2 [$die xMax]
            }
            dict lappend openings $layer $opening
        }
    }
}

# Cut the die into rectangles around the openings, row by row, and join equal rows
proc obstruction_rects {die_box openings} {
    lassign $die_box left bottom right top
    set edges [list $bottom $top]
    foreach opening $openings {
        lappend edges [expr {max($bottom, min($top, [lindex $opening 1]))}]
        lappend edges [expr {max($bottom, min($top, [lindex $opening 3]))}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open_rows {}
    for {set row 0} {$row < [llength $edges] - 1} {incr row} {
        set low [lindex $edges $row]
        set high [lindex $edges $row+1]
        set cuts {}
        foreach opening $openings {
            if {[lindex $opening 1] < $high && [lindex $opening 3] > $low} {
                lappend cuts [list [lindex $opening 0] [lindex $opening 2]]
            }
        }
        set spans {}
        set from $left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_left cut_right
            if {$cut_left > $from} { lappend spans [list $from [expr {min($cut_left, $right)}]] }
            set from [expr {max($from, $cut_right)}]
        }
        if {$from < $right} { lappend spans [list $from $right] }
        set still_open {}
        foreach span $spans {
            if {[dict exists $open_rows $span]} {
                dict set still_open $span [dict get $open_rows $span]
            } else {
                dict set still_open $span $low
            }
        }
        dict for {span start} $open_rows {
            if {![dict exists $still_open $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $low] }
        }
        set open_rows $still_open
    }
    dict for {span start} $open_rows { lappend rects [list [lindex $span 0] $start [lindex $span 1] $top] }
    return $rects
}

# Obstruct the cell layers and met1 to met5 over the whole die, apart from the openings
set obstruction_lines [list "  OBS"]
foreach layer {nwell pwell li1 met1 met2 met3 met4 met5} {
    set layer_openings {}
    if {[dict exists $openings $layer]} { set layer_openings [dict get $openings $layer] }
    lappend obstruction_lines "    LAYER $layer ;"
    foreach rect [obstruction_rects $die_box $layer_openings] {
        lappend obstruction_lines "     RECT [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }]] ;"
    }
}
lappend obstruction_lines "  END"

# Read each library pin's gate and diffusion area from the cell and SRAM abstracts
set pin_areas {}
foreach lef [concat $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef [glob $::env(KIT_DIR)/*.lef]] {
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
        if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([\d.]+)} $line -> kind area]} {
            dict set pin_areas $macro/$pin $kind $area
        }
    }
    close $channel
}

# Sum the gate and diffusion area on each port's net, antenna diodes included
set port_areas {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set areas {GATE 0.0 DIFF 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $pin_areas $key]} continue
        dict for {kind area} [dict get $pin_areas $key] { dict set areas $kind [expr {[dict get $areas $kind] + $area}] }
    }
    dict set port_areas [$bterm getName] $areas
}

# Put the areas into each pin and the obstructions in place of the whole-layer ones
set channel [open $abstract.raw]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { error "views: no obstruction section in $abstract.raw" }
set lines {}
foreach line [split [string range $text 0 $start-1] \n] {
    lappend lines $line
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^    USE SIGNAL ;} $line] && [dict exists $port_areas $pin]} {
        dict for {kind area} [dict get $port_areas $pin] {
            if {$area > 0} { lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind $area] }
        }
    }
}
set channel [open $abstract w]
puts $channel [join $lines \n]
puts $channel [join $obstruction_lines \n]
puts -nonewline $channel [string range $text [expr {$end + 7}] end]
close $channel
file delete $abstract.raw
puts "views: [llength $obstruction_lines] obstruction lines in [file tail $abstract]"
