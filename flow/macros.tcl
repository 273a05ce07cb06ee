# Macro placement

source [file join [file dirname [info script]] open.tcl]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Find each SRAM by its master and its wrapper's name
proc find_macro {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst dbu} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Put the lower-left corner of the macro's outline exactly at x y. The macro placer would
# snap it toward the tracks, which the SRAM pins never meet, and lose the flush edge.
proc put_macro {inst x y orient dbu} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
}

# Place the frame buffers in the corners. Port 0 data pins lie on the macro's south
# edge and its control pins on the west edge, so the mirrors turn both toward the centre.
set frame_ram sky130_sram_2kbyte_1rw1r_32x512_8
set corners {
    u_fbuf.u_fb0.u_macro  west  north  MY
    u_fbuf.u_fb2.u_macro  east  north  R0
    u_fbuf.u_fb1.u_macro  west  south  R180
    u_fbuf.u_fb3.u_macro  east  south  MX
}
foreach {name side edge orient} $corners {
    set inst [find_macro $block $frame_ram "*$name"]
    lassign [macro_size $inst $dbu] width height
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set y [expr {$edge eq "south" ? $core_bottom : $core_top - $height}]
    put_macro $inst $x $y $orient $dbu
}

# Place the correlator pair at the north edge centre, with the clock trunk gap between them
set capture_ram sky130_sram_1kbyte_1rw1r_32x256_8
set reference [find_macro $block $capture_ram "*u_corr.u_cr_ref.u_macro"]
set feedback [find_macro $block $capture_ram "*u_corr.u_cr_fb.u_macro"]
lassign [macro_size $reference $dbu] width height
put_macro $reference [expr {$core_middle - $cr_gap / 2.0 - $width}] [expr {$core_top - $height}] MY $dbu
put_macro $feedback [expr {$core_middle + $cr_gap / 2.0}] [expr {$core_top - $height}] R0 $dbu

# Fix the macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-28s %-5s at %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $::env(OUTPUT_DB)
