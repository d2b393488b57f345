`verilator_config
// The assertion reset flags start at 0, since from a random start state the
// checks must wait for a real reset, and synthesis removes them.
lint_off -rule PROCASSINIT -file "*rtl/qrd_*.sv" -match "*'reset_low'*"
lint_off -rule PROCASSINIT -file "*rtl/qrd_*.sv" -match "*'reset_done'*"
lint_off -rule PROCASSINIT -file "*rtl/qrd_*.sv" -match "*'reset_seen'*"
