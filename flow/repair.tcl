# Ustka-RFE repair after routing, on extracted wires

set stage_input [file join $::env(BUILD_DIR) 5_route.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Time with the built tree
set ::clock_tree_built 1
read_flow_constraints

# Take the fillers out, so that new and resized cells find room
remove_fillers

# Repair setup, hold, slew and capacitance on extracted wires, route the
# changed nets again and mend the router's last markers. The commands are the
# router's own and stand in the hook that ROUTE_REPAIR_HOOK names; it reads the
# repair_* settings and the names below, and sets repair_violations.
set extract_rules [file join $platform_dir rcx_patterns.rules]
lassign [split $signal_layers -] bottom_layer top_layer
if {![info exists ::env(ROUTE_REPAIR_HOOK)] || ![file exists $::env(ROUTE_REPAIR_HOOK)]} {
  error "repair: ROUTE_REPAIR_HOOK names no file"
}
source $::env(ROUTE_REPAIR_HOOK)
if {![info exists repair_violations]} {
  error "repair: the hook gave no violation count"
}
puts "repair: $repair_violations router violations left"
puts "repair: [check_antennas] antenna violations on the detailed routes"

# Fill every row again and join the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement

write_db [file join $build_dir 5_repair.odb]
write_def [file join $build_dir 5_repair.def]

# Report timing on extracted wires, read into each corner
extract_parasitics -ext_model_file $extract_rules
set spef_file [file join $build_dir 5_repair.spef]
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
report_corner_timing repair
report_unit_slack repair ss $unit_report_paths
report_design_area
