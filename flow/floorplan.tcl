# Floorplan

source [file join [file dirname [info script]] open.tcl]

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the utilization, with the long axis east-west
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $site_width) * $site_width}]

# Keep the outline frozen at RTL freeze, so that later RTL changes leave it as it is
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Leave a margin of whole sites and rows outside the core
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_box [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site unithd
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Keep signals on met1 to met4 and the clock on met3 and met4; met5 carries power only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Report the result
set core [$block getCoreArea]
set actual [expr {($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
puts [format "floorplan: utilization %.2f%%" [expr {100.0 * $actual}]]

write_db $::env(OUTPUT_DB)
