`verilator_config
// Lint waivers

// The clock gate's model is a latch by design
lint_off -rule LATCH -file "*sim/cells/ICGx1_ASAP7_75t_R.v"
