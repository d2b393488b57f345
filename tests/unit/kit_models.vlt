`verilator_config
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -rule UNUSEDPARAM -file "*qrd_pkg.sv"
