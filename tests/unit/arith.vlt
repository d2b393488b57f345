`verilator_config
// units use only some of the package constants
lint_off -rule UNUSEDPARAM -file "*qrd_pkg.sv"
