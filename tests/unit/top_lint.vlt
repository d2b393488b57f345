`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_register_block.sv" -match "*'held_address'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_register_block.sv" -match "*'held_data'[31:2]*"
