# Ustka-RFE placement

set stage_input [file join $::env(BUILD_DIR) 2_floorplan.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Keep the read-select and write trunk registers in the trunk zone
source [file join $flow_dir trunk_regions.tcl]

# Place globally for timing, with the clocks still ideal
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location, ahead of the repairs that buffer them
source [file join $flow_dir scan_stitch.tcl]

# Build scan_en's buffer tree by location, before the repairs see the net
source [file join $flow_dir scan_enable_tree.tcl]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize and refine
detailed_placement
improve_placement

# Repair setup, which the slow corner sets, and legalize the new cells
estimate_parasitics -placement
report_corner_timing "place before repair"
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# Walk the scan enable tree from its port, counting buffers, levels and the largest fanout
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set tree_levels 0
set largest_fanout 0
set enable_pins 0
while {[llength $tree_nets]} {
  set next_nets {}
  foreach net $tree_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        incr tree_buffers
        lappend next_nets [[$inst findITerm Y] getNet]
      } else {
        incr enable_pins
      }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
  }
  set tree_nets $next_nets
  incr tree_levels
}
puts "place: scan_en reaches $enable_pins pins through $tree_buffers buffers in $tree_levels levels, largest fanout $largest_fanout"

# Report timing at both corners, the worst endpoints by unit and the use of the core
estimate_parasitics -placement
report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
report_corner_timing place
report_unit_slack place ss $unit_report_paths
report_design_area

write_db [file join $build_dir 3_place.odb]
write_def [file join $build_dir 3_place.def]

# Estimate routing overflow on a trial route
global_route -allow_congestion -verbose -congestion_report_file [file join $build_dir 3_place_congestion.rpt]
