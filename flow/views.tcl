# Ustka-RFE hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set flow_root [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]
set view_corner [string toupper $::env(VIEW_CORNER)]
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Read one corner alone, because with both loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $cell_vts {
  read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}VT_${view_corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}VT_${view_corner}_nldm_220122.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}VT_${view_corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}VT_${view_corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${view_corner}_nldm_220123.lib]
}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}
read_db [file join $build_dir 6_final.odb]

# Read the functional constraints without the input drivers, because
# write_timing_model would count the driving cell into every input arc
set ::clock_tree_built 1
set view_sdc [file join $view_dir ustka_rfe_func_nodrive.sdc]
set source_handle [open $sdc_file]
set view_handle [open $view_sdc w]
foreach line [split [read $source_handle] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_handle $line
  }
}
close $source_handle
close $view_handle
read_sdc $view_sdc
source [file join $platform_dir setRC.tcl]
read_spef [file join $build_dir 6_final.spef]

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
