# Ustka-RFE routing

set stage_input [file join $::env(BUILD_DIR) 4_cts.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Time with the built tree
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $cts_wire_layer

# Route globally. Overflow that is left is accepted here and reported, because
# the detailed router clears a few crowded gcells and its count decides.
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $build_dir 5_route_congestion.rpt]

# Repair setup on the global routes. Hold waits for the extracted wires of the
# repair stage, because the global routes' estimate misreads the clock tree and
# hold repair here put in 11,385 buffers that extraction did not need (run 13).
estimate_parasitics -global_routing
report_corner_timing "global route before repair"
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement

# Route globally again, in full. An incremental update after these repairs
# rerouted no net and left tens of thousands of tracks of overflow.
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $build_dir 5_route_congestion.rpt]
estimate_parasitics -global_routing
report_corner_timing "global route"

# Repair antennas on the global routes
set antenna_count [check_antennas]
puts "route: $antenna_count antenna violations on the global routes"
if {$antenna_count > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_placement
  check_placement
}

# Route in detail on the signal layers alone
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file [file join $build_dir 5_route_drc.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_file -verbose 1

# Count the router's violations and the antennas on the detailed routes
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
puts "route: $violations router violations left"
puts "route: [check_antennas] antenna violations on the detailed routes"

# Fill every row and join the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches from the database
write_db [file join $build_dir 5_route.odb]
write_def [file join $build_dir 5_route.def]

# Report timing on extracted wires, read into each corner. Extraction refuses a
# layout that the router left with shorts, so the global routes' estimate then
# stands in, and the report says so.
if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
  puts "route: extraction refused the layout ($message), timing below is from the global routes"
  estimate_parasitics -global_routing
} else {
  set spef_file [file join $build_dir 5_route.spef]
  write_spef $spef_file
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
}
report_corner_timing route
report_unit_slack route ss $unit_report_paths
report_design_area
