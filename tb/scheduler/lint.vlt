`verilator_config
// The latch in the behavioral clock gate is the gate itself
lint_off -rule LATCH -file "*/rtl/lib/behav/clock_gate.v"
