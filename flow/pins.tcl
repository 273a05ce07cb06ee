# Pin placement by interface and edge

source [file join [file dirname [info script]] open.tcl]

set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Pins on the north and south edges use met2, on the west and east edges met3
set vertical_layer met2
set horizontal_layer met3
set vertical_pitch 0.46
set vertical_offset 0.23
set horizontal_pitch 0.68
set horizontal_offset 0.34

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Place a row of pins along one edge, from start at the given pitch, on routing tracks
proc place_row {names edge start pitch} {
    global vertical_layer horizontal_layer vertical_pitch vertical_offset horizontal_pitch horizontal_offset
    global die_right die_top
    set step [expr {$edge in {north south} ? $vertical_pitch : $horizontal_pitch}]
    set pitch [expr {max(1, int($pitch / $step + 1e-6)) * $step}]
    set position $start
    foreach name $names {
        if {$edge in {north south}} {
            set x [expr {round(($position - $vertical_offset) / $vertical_pitch) * $vertical_pitch + $vertical_offset}]
            set y [expr {$edge eq "north" ? $die_top : 0.0}]
            place_pin -pin_name $name -layer $vertical_layer -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
        } else {
            set y [expr {round(($position - $horizontal_offset) / $horizontal_pitch) * $horizontal_pitch + $horizontal_offset}]
            set x [expr {$edge eq "east" ? $die_right : 0.0}]
            place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] -pin_size {2.0 0.3} -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

# Find the free spans along the north and south edges, between the macros
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set spans [$inst getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
proc span_of {spans pattern} {
    dict for {name span} $spans { if {[string match $pattern $name]} { return $span } }
    error "pins: no macro matches $pattern"
}
lassign [span_of $spans *u_fb0.u_macro] - fb0_right
lassign [span_of $spans *u_cr_ref.u_macro] cr_ref_left cr_ref_right
lassign [span_of $spans *u_cr_fb.u_macro] cr_fb_left cr_fb_right
lassign [span_of $spans *u_fb2.u_macro] fb2_left -
lassign [span_of $spans *u_fb1.u_macro] - fb1_right
lassign [span_of $spans *u_fb3.u_macro] fb3_left -
set edge_clearance 10.0

# Core clock and reset, north centre in the gap between the correlator SRAMs
place_row {core_clk} north $core_middle_x 1.0
place_row {core_rst_n} north [expr {$core_middle_x + 8.0}] 1.0

# Frame input, north edge west half, between FB0 and CR_REF
set frame_pins [concat [bits frame_data 64] frame_valid frame_ready]
set west_band [expr {$cr_ref_left - $fb0_right - 2 * $edge_clearance}]
set pitch [expr {$west_band / [llength $frame_pins]}]
place_row $frame_pins north [expr {$fb0_right + $edge_clearance}] $pitch

# Register ring, 1PPS and test, north edge east half, between CR_FB and FB2
set east_pins [concat ring_clk ring_rst_n [bits ring_in 8] [bits ring_out 8] pps_in \
    scan_en test_mode [bits scan_in 8] [bits scan_out 8]]
set east_band [expr {$fb2_left - $cr_fb_right - 2 * $edge_clearance}]
set pitch [expr {$east_band / [llength $east_pins]}]
place_row $east_pins north [expr {$cr_fb_right + $edge_clearance}] $pitch

# Through bus, west and east edges, centred on the corridor
set thru_in [concat [bits thru_in_data 144] thru_in_valid]
set thru_out [concat [bits thru_out_data 144] thru_out_valid]
set pitch [expr {floor($thru_pin_span / [llength $thru_in] / $horizontal_pitch) * $horizontal_pitch}]
set start [expr {$core_middle_y - $pitch * ([llength $thru_in] - 1) / 2.0}]
place_row $thru_in west $start $pitch
place_row $thru_out east $start $pitch

# Carrier lanes, south edge, lane 0 at the west, each centred in its slot with txclk
# in the middle of its data pins
set south_left [expr {$fb1_right + $edge_clearance}]
set slot [expr {($fb3_left - $fb1_right - 2 * $edge_clearance) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set data [lrange [bits lane_data 64] [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    set group [concat [lrange $data 0 3] "txclk\[$lane\]" [lrange $data 4 7]]
    set centre [expr {$south_left + ($lane + 0.5) * $slot}]
    place_row $group south [expr {$centre - 4 * $lane_pin_pitch}] $lane_pin_pitch
}

# Feedback lane, south centre, between lanes 3 and 4
set fb_pins [concat fb_clk fb_rst_n [bits fb_data 8] fb_valid]
set centre [expr {$south_left + 4 * $slot}]
place_row $fb_pins south [expr {$centre - 2.0 * ([llength $fb_pins] - 1) / 2.0}] 2.0

write_db $::env(OUTPUT_DB)
