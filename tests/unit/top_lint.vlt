`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_register_block.sv" -match "*'held_address'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_register_block.sv" -match "*'held_data'[31:3]*"
// each revision bit leaves one of its two tie cells unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_revision.sv" -match "*'high'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_revision.sv" -match "*'low'*"
