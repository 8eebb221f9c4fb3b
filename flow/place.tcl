# Ustka-RFE placement

set stage_input [file join $::env(BUILD_DIR) 2_floorplan.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]

# Place globally for timing, with the clocks still ideal
global_placement -timing_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize and refine
detailed_placement
improve_placement
check_placement

# Report the scan enable tree, which must not be left as one net
set scan_enable_loads [llength [[$block findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins directly"

# Report timing at the slow corner and the use of the core
estimate_parasitics -placement
report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db [file join $build_dir 3_place.odb]
write_def [file join $build_dir 3_place.def]

# Estimate routing overflow on a trial route
global_route -allow_congestion -verbose -congestion_report_file [file join $build_dir 3_place_congestion.rpt]
