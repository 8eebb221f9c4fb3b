# Clock tree report

# Read a layout after the tree, 4_cts unless CLOCK_STAGE names another
set clock_stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
set stage_input [file join $::env(BUILD_DIR) $clock_stage.odb]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
puts "clock report: $stage_input"

# Extract routed wires, or estimate placed ones with clock wires priced as routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef_file [file join $build_dir ${clock_stage}_clocks.spef]
  write_spef $spef_file
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# Sort the clock sinks into registers and macros, leaving out clock gates
set sinks [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate]} {
      continue
    }
    set kind [expr {[get_property $inst ref_name] in $macro_masters ? "macros" : "registers"}]
    dict lappend sinks "$clock_name $kind" $pin
  }
}

# Read the latency of each sink at a corner, midway between early and late
proc sink_latency {pin clock_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Print insertion delay and skew by clock, corner and kind of sink
puts [format "%-9s %-7s %-10s %7s %9s %9s %9s %9s" clock corner sinks count "min ps" "mean ps" "max ps" "skew ps"]
set means [dict create]
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach corner {ss ff} {
    set all_latencies {}
    foreach kind {registers macros all} {
      if {$kind eq "all"} {
        set latencies $all_latencies
      } else {
        set latencies {}
        if {[dict exists $sinks "$clock_name $kind"]} {
          foreach pin [dict get $sinks "$clock_name $kind"] {
            set latency [sink_latency $pin $clock_name $corner]
            if {$latency ne ""} {
              lappend latencies $latency
            }
          }
        }
        lappend all_latencies {*}$latencies
      }
      if {![llength $latencies]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      dict set means $clock_name $corner $kind $mean
      puts [format "%-9s %-7s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock_name $corner $kind [llength $latencies] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Print how far apart the clocks' register trees are, which should be one insertion delay
foreach corner {ss ff} {
  if {[dict exists $means clk $corner registers] && [dict exists $means ctrl_clk $corner registers]} {
    puts [format "clock report: %s, mean register latency of clk less that of ctrl_clk %.1f ps" $corner \
      [expr {[dict get $means clk $corner registers] - [dict get $means ctrl_clk $corner registers]}]]
  }
}

# Collect the registers on port paths: those that an input reaches through
# logic, and those that reach an output. The scan data ports count, since the
# functional mode times scan_in to each chain's first flop and its last flop to
# scan_out; scan_en does not, since both modes hold it constant.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  # Walk forward from the inputs to the first registers
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      if {[dict exists $seen f$net]} {
        continue
      }
      dict set seen f$net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set forward $next
  }

  # Walk back from the outputs to the last registers
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      if {[dict exists $seen b$net]} {
        continue
      }
      dict set seen b$net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set backward $next
  }
  return [dict keys $registers]
}

# Print the clock arrival at each interface's port registers against the mean
# of the clock's registers. Sign-off allows 5% of the period either way.
# The last group, ports, holds the registers of every interface once.
set interfaces {
  ingress {rx_axis_*}
  egress {tx_axis_*}
  registers {s_axil_*}
  scan {scan_in* scan_out*}
  ports {rx_axis_* tx_axis_* s_axil_* scan_in* scan_out*}
}
puts [format "%-9s %-9s %-7s %7s %9s %9s %9s %9s %9s" port clock corner count "min ps" "mean ps" "max ps" "spread ps" "worst ps"]
foreach {interface patterns} $interfaces {
  set groups [dict create]
  foreach name [port_registers $patterns] {
    set inst [get_cells $name]
    if {[get_property $inst ref_name] in $macro_masters || [get_property $inst is_clock_gate]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} {
      continue
    }
    dict lappend groups [get_name $clock] $pin
  }
  foreach clock_name [lsort [dict keys $groups]] {
    set limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
    foreach corner {ss ff} {
      set latencies {}
      foreach pin [dict get $groups $clock_name] {
        set latency [sink_latency $pin $clock_name $corner]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      if {![llength $latencies] || ![dict exists $means $clock_name $corner registers]} {
        error "clock report: no clock arrival for the $interface port registers of $clock_name at $corner"
      }
      set mean_all [dict get $means $clock_name $corner registers]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set worst [expr {max($high - $mean_all, $mean_all - $low)}]
      puts [format "%-9s %-9s %-7s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $interface $clock_name $corner [llength $latencies] \
        $low [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $high [expr {$high - $low}] $worst]
      if {$worst > $limit} {
        puts [format "clock report: %s port registers of %s at %s lie up to %.1f ps from the mean, more than %.1f ps" \
          $interface $clock_name $corner $worst $limit]
      }
    }
  }
}

# Print the skew between registers joined by paths, as the timer sees it
foreach corner {ss ff} {
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
