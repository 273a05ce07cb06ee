# Timing repair on the built clock trees

# Read the constraints again with the tree built, so that port budgets count from the
# mean clock arrival and every clock is propagated
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

puts "cts_repair: before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair slew and load first. Each clock gate's enable now drives one gate per group of
# flip-flops, up to 38 across the core, and unbuffered such a net reached 12 ns of slew.
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin -verbose

# Repair setup at ss, then hold at both corners with margin for routing
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose

# Legalize the new and resized cells
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose

puts "cts_repair: after repair"
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DB)
