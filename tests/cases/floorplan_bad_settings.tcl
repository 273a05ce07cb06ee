# Flow settings that break the floorplan targets

# Floorplan
set core_utilization 60
set core_aspect 1.5
set die_margin 5.0

# Macros
set cr_gap 40.0
set macro_halo 10.0

# Keep-outs
set corridor_height 60.0

# Pins
set lane_pin_pitch 10.0
set thru_pin_span 300.0

# Placement
set place_density 0.55

# Scan
set core_chains 4
set scan_chains 6

# Routing
set min_routing_layer met1
set max_routing_layer met5
