# cleburne_sla flow settings

# Floorplan
set core_utilization 46
set core_aspect 2.0
set die_margin 20.0
# Core frozen with the RTL: 46% of the frozen netlist's cells and macros, 2:1
set core_size {3122.48 1561.28}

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
set lane_register_reach 6.0
set thru_register_inset 12.0
set capture_register_reach 8.0
set place_density 0.40
set place_timing_driven 0
set place_timing_overflow {60 40 25}
set place_routability_driven 1
set place_routability_max_density 0.60

# Cells kept a site clear of their neighbours at every legalization. Each breaks npc.2
# beside some cells: conb_1 beside o21ai_0 or and3_1, and o21ai_0 beside and2_0.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0}

# Scan
set core_chains 6
set scan_chains 8

# Clock trees
# A gate clone's leaf with 23 registers over 180 um read 161 ps at tt on r18e, against 150
set gate_cluster_size 24
set gate_cluster_span 150.0
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_buffer_spacing 1000.0
set trunk_top_inset 5.0
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
# Eight buffers at the centre, one for each eighth of the last-level drivers. Halves, then
# quarters, took the wire out to each half's median and back, up to 2 mm to a quarter
# beside the centre, and the latest pin at ss was 0.33 ns later.
set clock_tree_levels {{8 1} {8 1} {0 6}}
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_pass_buffer sky130_fd_sc_hd__clkbuf_2
set leaf_cluster_size 24
set leaf_cluster_span 180.0
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_delay_stage 0.25
set clock_inverter_cell sky130_fd_sc_hd__clkinv_4
set clock_balance_percentile 90
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 12
set clock_cluster_diameter 50
# Feedback and ring tree nets whose loads span more than this (half perimeter, um) are split.
# On r18e's routed trees the worst clock-pin slew at tt rose about 0.2 ps per um of span,
# and the nets over 150 ps spanned 584 and 770 um.
set clock_split_span 500.0
set clock_split_buffer sky130_fd_sc_hd__clkbuf_8
set min_clock_layer met3

# Timing repair
# Slow-corner wire scales against sign-off's maximum extraction (runs/r13): capacitance
# and resistance of the global-route estimate, capacitance of the placement estimate, and
# sign-off's cut resistances (kohm) where the platform's are lower
set rc_scale_routed {1.15 2.0}
set rc_scale_placed 1.40
set slow_via_resistance {via3 3.41e-3 via4 0.38e-3}
set setup_repair_margin 0.0
set hold_repair_margin 0.15
set design_repair_margin 20

# Routing
set min_routing_layer met1
set max_routing_layer met4
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set route_congestion_iterations 50
# Share of nets, the least slack first, that global routing routes ahead of the rest, so
# that congestion does not send them round (runs/r18_fourth_whole_run.rst)
set route_critical_nets 10
set sram_route_inset 14.0
set route_end_iteration 30
# r18e: 272 nets over the rule after the ECO, 20 after the first round, 1 after the second
set antenna_rounds 3
