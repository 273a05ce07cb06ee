# cleburne_sla functional mode

# Core clock
set core_period 12.056
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.362 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Forwarded lane clocks, one per txclk pin, from the shared phase register
for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name txclk$lane -source [get_ports core_clk] -divide_by 2 [get_ports "txclk\[$lane\]"]
}

# Give the lane clocks 50 ps only. Data and txclk leave on one core_clk edge from one leaf, so their jitter is common.
set_clock_uncertainty -setup 0.05 [get_clocks txclk*]
set_clock_uncertainty -hold 0.05 [get_clocks txclk*]

# Feedback clock
create_clock -name fb_clk -period 24.112 [get_ports fb_clk]
set_clock_uncertainty -setup 0.724 [get_clocks fb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fb_clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan off for sign-off only. The flow leaves scan_en and test_mode free, so that
# shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Read the shared interface constraints. ORFS reads a copy of this file elsewhere,
# so the project root comes from the environment where it is set.
set constraints_dir constraints
if {[info exists ::env(PROJECT_ROOT)]} {
    set constraints_dir [file join $::env(PROJECT_ROOT) constraints]
}
source [file join $constraints_dir interface.sdc]

# Frame input
set frame_inputs [get_ports {frame_data[*] frame_valid}]
set_input_delay {*}$clock_outside(core_clk) -max 5.4 $frame_inputs
set_input_delay {*}$clock_outside(core_clk) -min 0.0 $frame_inputs
set_output_delay {*}$clock_outside(core_clk) -max 5.4 [get_ports frame_ready]
set_output_delay {*}$clock_outside(core_clk) -min 0.0 [get_ports frame_ready]

# Through bus
set thru_inputs [get_ports {thru_in_data[*] thru_in_valid}]
set thru_outputs [get_ports {thru_out_data[*] thru_out_valid}]
set_input_delay {*}$clock_outside(core_clk) -max 6.6 $thru_inputs
set_input_delay {*}$clock_outside(core_clk) -min 0.0 $thru_inputs
set_output_delay {*}$clock_outside(core_clk) -max 6.0 $thru_outputs
set_output_delay {*}$clock_outside(core_clk) -min 0.0 $thru_outputs

# Feedback lane, both fb_clk edges, at the pin
set fb_inputs [get_ports {fb_data[*] fb_valid}]
set_input_delay -clock fb_clk -max 0.4 $fb_inputs
set_input_delay -clock fb_clk -min -0.4 $fb_inputs
set_input_delay -clock fb_clk -clock_fall -max 0.4 -add_delay $fb_inputs
set_input_delay -clock fb_clk -clock_fall -min -0.4 -add_delay $fb_inputs

# Register ring, at the pin
set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_in[*]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in[*]}]
set_output_delay -clock ring_clk -max 20.0 [get_ports {ring_out[*]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out[*]}]

# Carrier lanes, each data pin within 0.3 ns of its txclk edge, both edges
for {set lane 0} {$lane < 8} {incr lane} {
    set data [get_ports [lmap bit {0 1 2 3 4 5 6 7} { format "lane_data\[%d\]" [expr {8 * $lane + $bit}] }]]
    set_output_delay -clock txclk$lane -max -0.3 $data
    set_output_delay -clock txclk$lane -min 0.3 $data
    set_output_delay -clock txclk$lane -clock_fall -max -0.3 -add_delay $data
    set_output_delay -clock txclk$lane -clock_fall -min 0.3 -add_delay $data

    # Check each beat against the txclk edge that leaves on the same core_clk edge. Counted in
    # core_clk periods, setup moves its launch one period later and hold one period earlier.
    # That both leave on one edge is checked by the testbench, which compares txclk and every
    # lane byte in every core cycle with the model (beat b of sample t in cycle 4t + 6 + b).
    set_multicycle_path 0 -setup -start -from [get_clocks core_clk] -to $data
    set_multicycle_path -1 -hold -start -from [get_clocks core_clk] -to $data
}
