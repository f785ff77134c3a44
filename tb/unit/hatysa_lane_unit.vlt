`verilator_config
// The clock-gate cell model holds its enable in a latch on purpose
lint_off -rule LATCH -file "*tb/models/sg13g2_slgcp_1.v"
