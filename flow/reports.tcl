# Stage reports

# Find the worst path end of each endpoint, at most count of them, under slack_max
proc endpoint_ends {corner delay count slack_max} {
  return [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
}

# Print setup and hold slack at both corners: worst, total and failing endpoints
proc report_corner_timing {stage} {
  foreach corner {ss ff} {
    set line "$stage: $corner"
    foreach delay {max min} check {setup hold} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach path_end [endpoint_ends $corner $delay 1000000 0] {
        set total [expr {$total + [get_property $path_end slack]}]
        incr failing
      }
      if {$worst eq ""} {
        set worst 0.0
      }
      append line [format ", %s WNS %.1f ps TNS %.1f ps (%d endpoints)" $check $worst $total $failing]
    }
    puts $line
  }
}

# Print the worst setup endpoints by unit: the first name of the endpoint's
# hierarchy, or the ports, with count, failures and the worst endpoint
proc report_unit_slack {stage corner count} {
  set units [dict create]
  foreach path_end [endpoint_ends $corner max $count 1e30] {
    set name [get_full_name [get_property $path_end endpoint]]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      set unit ports
    }
    set slack [get_property $path_end slack]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0 $slack $name]
    }
    lassign [dict get $units $unit] seen failing worst worst_name
    incr seen
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_name $name
    }
    dict set units $unit [list $seen $failing $worst $worst_name]
  }
  puts "$stage: worst $count setup endpoints of each path group at $corner, by unit"
  puts [format "%-12s %8s %8s %10s  %s" unit endpoints failing "worst ps" "worst endpoint"]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] seen failing worst worst_name
    puts [format "%-12s %8d %8d %10.1f  %s" $unit $seen $failing $worst $worst_name]
  }
}
