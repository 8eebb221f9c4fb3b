# Clock crossing report

# Read the final layout and its constraints with the sign-off derates
set stage_input [file join $::env(BUILD_DIR) 6_final.odb]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Read the parasitics that SPEF names, or extract the routed wires
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
} else {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef_file [file join $build_dir 6_final_crossing.spef]
  write_spef $spef_file
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
puts "crossing report: $stage_input, parasitics $spef_file"

# Print the worst register path each way between the two clocks
puts [format "%-9s %-9s %-7s %10s %10s %7s" from to corner "setup ps" "hold ps" paths]
set missing 0
foreach {launch capture} {clk ctrl_clk ctrl_clk clk} {
  foreach corner {ss ff} {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $side -scene $corner -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        incr missing
        lappend slacks "none"
      } else {
        lappend slacks [format "%.1f" $worst]
      }
      set count [llength $paths]
    }
    puts [format "%-9s %-9s %-7s %10s %10s %7d" $launch $capture $corner {*}$slacks $count]
  }
}
if {$missing > 0} {
  error "crossing report: $missing searches found no path"
}
