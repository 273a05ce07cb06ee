# Repair and detailed placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]

# Buffer every port with one size, so that each lane's nine outputs match
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Drive each SRAM address and mask pin from its own buf_8 just outside the macro, to keep
# the slew at these pins as low as a cell can make it
set clearance [expr {($macro_halo + 3.0) * $dbu}]
set inserted 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|wmask0)\[(\d+)\]$} $pin -> bus bit] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] - x y
        set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
            [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        switch $side {
            west { set x [expr {[$box xMin] - $clearance}] }
            east { set x [expr {[$box xMax] + $clearance}] }
            south { set y [expr {[$box yMin] - $clearance}] }
            north { set y [expr {[$box yMax] + $clearance}] }
        }
        set name [string map {\\ {}} [$inst getName]]_${bus}_$bit
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list [get_pins "[$inst getName]/$pin"]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_drive -net_name ${name}_driven
        incr inserted
    }
}
puts "detail_place: $inserted SRAM address and mask drivers inserted"

# Repair slew, capacitance and long wires from placement. Buffer the high-fanout nets
# (resets, scan enable, clock-gate enables) by gain first: without it repair_design
# had not finished its first pass over 86,000 nets after 30 minutes, and with it the
# whole repair takes about 8.
repair_design -buffer_gain 4.0

# Legalize, keeping tie cells clear of their neighbours to avoid npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT_DB)
