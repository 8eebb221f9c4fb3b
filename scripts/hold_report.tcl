# Hold buffers by endpoint class

# Read a layout, 4_cts unless HOLD_STAGE names another
set hold_stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "4_cts"}]
read_db [file join $::env(BUILD_DIR) $hold_stage.odb]
set block [ord::get_db_block]
puts "hold report: [file join $::env(BUILD_DIR) $hold_stage.odb]"

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Find the clock port behind a clock net, through the tree's buffers
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root none
  set current $net
  for {set level 0} {$level < 64} {incr level} {
    set bterms [$current getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set current [[[$driver getInst] findITerm A] getNet]
    if {$current eq "NULL"} {
      break
    }
  }
  set clock_roots($net) $root
  return $root
}

# Walk back from a net through buffers to what drives it
proc source_of {net} {
  for {set level 0} {$level < 256} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [list port]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      return [list sram]
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [list register [$inst getName] [clock_root [$clock_pin getNet]]]
    }
    return [list logic]
  }
  return [list none]
}

# Name the class of a hold buffer's endpoint
proc endpoint_class {buffer sink} {
  if {[string match port:* $sink]} {
    return output_port
  }
  set inst [$sink getInst]
  set pin [[$sink getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[string match addr* $pin] ? "sram_address" : ([string match wd* $pin] ? "sram_data" : "sram_control")}]
  }
  if {$pin eq "SI"} {
    return scan_input
  }
  if {$pin eq "SE"} {
    return scan_enable
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return logic_input
  }
  set source [source_of [[$buffer findITerm A] getNet]]
  switch [lindex $source 0] {
    port {
      return input_port
    }
    sram {
      return sram_output
    }
    register {
      if {[lindex $source 2] ne [clock_root [$clock_pin getNet]]} {
        return between_clocks
      }
      set source_unit [lindex [split [lindex $source 1] .] 0]
      set sink_unit [lindex [split [$inst getName] .] 0]
      return [expr {$source_unit eq $sink_unit ? "register_in_unit" : "register_between_units"}]
    }
    default {
      return register_through_logic
    }
  }
}

# Follow each hold buffer through buffers to its endpoints, and count the
# buffer under the class of its first endpoint
set buffers [dict create]
set endpoints [dict create]
set seen [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set nets [list [[$inst findITerm Y] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[is_buffer [$iterm getInst]]} {
          lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks port:[$bterm getName]
      }
    }
    set nets $next_nets
  }
  set first ""
  foreach sink $sinks {
    set class [endpoint_class $inst $sink]
    if {$first eq ""} {
      set first $class
    }
    set key [expr {[string match port:* $sink] ? $sink : "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}]
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      dict incr endpoints $class
    }
  }
  dict incr buffers [expr {$first eq "" ? "none" : $first}]
}

# Print the classes
puts [format "%-24s %8s %10s" class buffers endpoints]
foreach class [lsort [dict keys $buffers]] {
  puts [format "%-24s %8d %10d" $class [dict get $buffers $class] \
    [expr {[dict exists $endpoints $class] ? [dict get $endpoints $class] : 0}]]
}
puts [format "%-24s %8d %10d" total $total [dict size $seen]]
