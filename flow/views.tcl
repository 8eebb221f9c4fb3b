# Ustka-RFE hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set flow_root [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Read one corner alone, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level. A
# mode's constraints are written at the slow corner.
if {[info exists ::env(VIEW_MODE)]} {
  set view_corner SS
} elseif {[info exists ::env(VIEW_CORNER)]} {
  set view_corner [string toupper $::env(VIEW_CORNER)]
} else {
  error "views: name a corner (VIEW_CORNER) or a mode (VIEW_MODE)"
}
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $cell_vts {
  read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}VT_${view_corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}VT_${view_corner}_nldm_220122.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}VT_${view_corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}VT_${view_corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${view_corner}_nldm_220123.lib]
}

# Read the typical SRAM views, the only ones there are, at every corner
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}
read_db [file join $build_dir 6_final.odb]
source [file join $platform_dir setRC.tcl]
read_spef [file join $build_dir 6_final.spef]
set ::clock_tree_built 1

# Write a mode's constraints as they resolve on this layout, in the compatible
# form. That form names no library, so the driving cell does not stay bound to
# the slow corner's buffer library and the file reads at any corner.
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
  read_sdc [file join $flow_root constraints ustka_rfe_$view_mode.sdc]
  write_sdc -compatible [file join $view_dir ustka_rfe_$view_mode.sdc]
  puts "views: $view_mode constraints written"
  exit
}

# Strip the input drivers from the functional constraints, because
# write_timing_model would count the driving cell into every input arc
set nodrive_sdc [file join $build_dir views_func_nodrive.sdc]
set source_handle [open $sdc_file]
set nodrive_handle [open $nodrive_sdc w]
set stripped 0
foreach line [split [read $source_handle] \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr stripped
  } else {
    puts $nodrive_handle $line
  }
}
close $source_handle
close $nodrive_handle
if {$stripped == 0} {
  error "views: no set_driving_cell line in $sdc_file to strip"
}

# Read them on the extracted wires, so that the port budgets refer to this
# corner's mean clock arrival
read_sdc $nodrive_sdc

# Write the timing view and the constraints as this corner reads them
set view_name [string tolower $view_corner]
write_timing_model -library_name ustka_rfe_$view_name [file join $view_dir ustka_rfe_$view_name.lib]
write_sdc [file join $view_dir ustka_rfe_$view_name.sdc]
puts "views: $view_corner timing view written"

# Write the abstract once, from the slow session
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir ustka_rfe.lef]
  puts "views: abstract written"
}
