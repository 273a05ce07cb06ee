# cleburne_sla scan shift mode

# Every clock pin at 25 MHz
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fb_clk -period 40.0 [get_ports fb_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk fb_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fb_clk ring_clk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the chains in shift, with clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Read the shared interface constraints. ORFS reads a copy of this file elsewhere,
# so the project root comes from the environment where it is set.
set constraints_dir constraints
if {[info exists ::env(PROJECT_ROOT)]} {
    set constraints_dir [file join $::env(PROJECT_ROOT) constraints]
}
source [file join $constraints_dir interface.sdc]

# Functional ports, against the mean arrival of their clock. Nothing is captured from them
# while the chains shift, so each keeps a quarter of the shift period. The lane pins, txclk
# among them, are plain core_clk outputs here.
set core_inputs [get_ports {frame_data[*] frame_valid thru_in_data[*] thru_in_valid}]
set core_outputs [get_ports {frame_ready thru_out_data[*] thru_out_valid lane_data[*] txclk[*]}]
set_input_delay {*}$clock_outside(core_clk) -max 10.0 $core_inputs
set_input_delay {*}$clock_outside(core_clk) -min 0.0 $core_inputs
set_output_delay {*}$clock_outside(core_clk) -max 10.0 $core_outputs
set_output_delay {*}$clock_outside(core_clk) -min 0.0 $core_outputs

set fb_inputs [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$clock_outside(fb_clk) -max 10.0 $fb_inputs
set_input_delay {*}$clock_outside(fb_clk) -min 0.0 $fb_inputs

set_input_delay {*}$clock_outside(ring_clk) -max 10.0 [get_ports {ring_in[*]}]
set_input_delay {*}$clock_outside(ring_clk) -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$clock_outside(ring_clk) -max 10.0 [get_ports {ring_out[*]}]
set_output_delay {*}$clock_outside(ring_clk) -min 0.0 [get_ports {ring_out[*]}]
