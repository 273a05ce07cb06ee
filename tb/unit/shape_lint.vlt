`verilator_config
// the shaping engine alone uses only part of the shared package
lint_off -rule UNUSEDPARAM -file "*sla_pkg.sv"
