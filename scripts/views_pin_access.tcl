# Abstract pin access

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(ABSTRACT)
read_verilog $::env(TOP)
link_design readback_top

# Place the block in a top with a 100 um margin, and the top pins beside its pins
puts "pin_access: placing the block"
initialize_floorplan -die_area {0 0 3400 1840} -core_area {20 20 3380 1820} -site unithd
make_tracks
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setLocation 118680 116960
$instance setPlacementStatus FIRM
place_pins -hor_layers met3 -ver_layers met2 -min_distance 0.5

# Route every net to the block's pins
puts "pin_access: routing"
set_routing_layers -signal met1-met4
global_route -allow_congestion
detailed_route -output_drc $::env(OUT).drc -droute_end_iter 8 -verbose 0

# Count what the router left
set unrouted 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] && [$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
if {[file exists $::env(OUT).drc]} {
    set channel [open $::env(OUT).drc]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set channel [open $::env(OUT) w]
puts $channel "nets [llength [$block getNets]] unrouted $unrouted markers $markers"
close $channel
puts "pin_access: [llength [$block getNets]] nets, $unrouted without wires, $markers router markers"
