# cleburne_sla flow settings

# Floorplan
set core_utilization 46
set core_aspect 2.0
set die_margin 20.0

# Macros
set cr_gap 60.0
set macro_halo 10.0

# Keep-outs: the through-bus corridor sits on the core's middle
set corridor_height 120.0

# Pins
set lane_pin_pitch 10.0
set thru_pin_span 300.0

# Placement
set lane_register_inset 4.0
set thru_register_inset 12.0
set place_density 0.55
set place_timing_driven 0

# Scan
set core_chains 6
set scan_chains 8

# Routing
set min_routing_layer met1
set max_routing_layer met4
