# Ustka-RFE last hold repair on the routed database
#
# The repair stage pads hold in rounds and keeps a round only where its cells
# route. Ends whose pads did not route stay under its margin. This stage pads
# each end still under its corner's margin in fix_hold_margins with one buffer
# in front of the end's pin, legalizes the new buffers with every other cell held in place,
# routes only the nets that changed and times the result on extracted wires.

set stage_input [file join $::env(BUILD_DIR) 5_repair.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Ends under these hold slacks at SS and FF on the flow's extraction get a pad.
# The sign-off's extraction has read hold ends up to 7 ps worse than the
# flow's at SS and 5 ps worse at FF (run 30, before this stage), so each pad
# aims above that.
set fix_hold_margins {ss 10.0 ff 8.0}

# A pad is put in front of an end only where setup at SS keeps fix_setup_guard
# after it, with fix_pad_delay for the pad and its wire at SS
set fix_setup_guard 20.0
set fix_pad_delay 20.0

# The pad: the buffer that the hold repair uses
set fix_pad_cell BUFx2_ASAP7_75t_R

# Time on the repair stage's parasitics
set ::clock_tree_built 1
read_flow_constraints
foreach corner {ss ff} {
  read_spef -corner $corner [file join $build_dir 5_repair.spef]
}
report_corner_timing "fix before"

# Record every cell but the fillers, to count the changes at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fill_cells} {
    continue
  }
  dict set start_cells [$inst getName] [list $master_name [$inst getLocation] [$inst getOrient]]
}

# Find the ends under either corner's margin, and their setup slack at SS,
# before any edit
set end_holds [dict create]
dict for {corner margin} $fix_hold_margins {
  foreach path_end [endpoint_ends $corner min 1000000 $margin] {
    set name [get_full_name [get_property $path_end endpoint]]
    set hold [get_property $path_end slack]
    if {![dict exists $end_holds $name] || [lindex [dict get $end_holds $name] 1] > $hold} {
      dict set end_holds $name [list $corner $hold]
    }
  }
}
set pads {}
set skipped 0
dict for {name worst} $end_holds {
  lassign $worst corner hold
  set setup_ends [find_timing_paths -path_delay max -scenes ss -to [get_pins $name]]
  set setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1.0e6}]
  if {$setup < $fix_setup_guard + $fix_pad_delay} {
    puts [format "fix: end %s left: hold %.1f ps at %s, setup %.1f ps" $name $hold $corner $setup]
    incr skipped
    continue
  }
  lappend pads [list $name $corner $hold $setup]
}
puts "fix: [llength $pads] ends under the hold margins ($fix_hold_margins) to pad, $skipped left for setup"

# Take the fillers out and follow every edit from here for the global router
remove_fillers
global_route -start_incremental

set touched_nets [dict create]
set new_cells {}
set index 0
foreach pad $pads {
  lassign $pad name corner hold setup
  set pin [get_pins $name]
  set buffer [insert_buffer -buffer_cell $fix_pad_cell -load_pins $pin \
                -buffer_name fix_hold_$index -net_name fix_hold_$index]
  set inst [sta::sta_to_db_inst $buffer]
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
  puts [format "fix: pad %s before %s: hold %.1f ps at %s, setup %.1f ps" [$inst getName] $name $hold $corner $setup]
  incr index
}

# Legalize the new buffers with every other cell held in place
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of the nets whose pins changed, then route the changes
set rewired 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "fix: wires of $rewired nets dropped for routing"
global_route -end_incremental -verbose
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file [file join $build_dir 5_fix_drc.rpt]
file delete $drc_file
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_file -verbose 1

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
puts "fix: $violations router violations left"
puts "fix: [check_antennas] antenna violations on the detailed routes"

# Fill every row again and join the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement

# Count the changes against the start
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location start_orient
  if {$start_master ne [[$inst getMaster] getName] || $start_location ne [$inst getLocation] ||
      $start_orient ne [$inst getOrient]} {
    incr moved
  }
}
puts "fix: $added cells added, $moved cells changed or moved"

write_db [file join $build_dir 5_fix.odb]
write_def [file join $build_dir 5_fix.def]

# Report timing on extracted wires, read into each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $build_dir 5_fix.spef]
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
report_corner_timing fix
report_unit_slack fix ss $unit_report_paths
report_design_area
