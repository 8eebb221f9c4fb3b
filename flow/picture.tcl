# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
set flow_root [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]
set picture_stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : [file join $build_dir $picture_stage.png]}]

# Read the technology, the cells and the stage's DEF
set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt $cell_vts {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_def [file join $build_dir $picture_stage.def]

# Save the picture without the supply wires, which hide the cells
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* true} \
  -display_option {{Misc/Detailed view} true} \
  $picture_file
