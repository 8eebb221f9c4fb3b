# Ustka-RFE flow setup

set flow_dir [file dirname [file normalize [info script]]]
set flow_root [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]

# Read timing views for both corners
set lib_dir [file join $platform_dir lib NLDM]
define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach vt $cell_vts {
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz]
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz]
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz]
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz]
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib]
  }

  # The SRAM views are typical only, so both corners share them
  foreach macro $macro_masters {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

# Read the stage input
if {[file extension $stage_input] eq ".v"} {
  set lef_dir [file join $platform_dir lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt $cell_vts {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macro_masters {
    read_lef [file join $lef_dir $macro.lef]
  }
  read_verilog $stage_input
  link_design $design_name
} else {
  read_db $stage_input
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Apply constraints and wire values. scan_en stays free of case analysis in the
# layout, so that repair builds its buffer tree and shift paths get hold repair.
set ::scan_en_free 1
# Time scan_en for hold alone in the layout. The functional mode holds it at 0 and
# the shift mode gives its tree 7 ns, so setup repair on it at the core period only
# spends buffers.
proc read_flow_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  set_false_path -setup -from [get_ports scan_en]
}
read_flow_constraints
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
