# Ustka-RFE final views

set stage_input [file join $::env(BUILD_DIR) 5_fix.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Time with the built tree
set ::clock_tree_built 1
read_flow_constraints

# Join the supply pins of every cell, the tree's and the repairs' too
global_connect
check_placement

# Write the layout and the netlist, without the cells that have no logic
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat $fill_cells $tap_master] [file join $build_dir 6_final.v]

# Extract once and read the parasitics into each corner, because a single read
# leaves the fast corner's hold a few picoseconds off
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $build_dir 6_final.spef]
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}

# Report timing, limits and the trees at both corners
report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} -digits 1
report_check_types -violators
report_clock_skew -setup
report_clock_skew -hold
report_corner_timing final
report_unit_slack final ss $unit_report_paths
report_design_area
