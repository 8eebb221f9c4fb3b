# Scan enable tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Split loads at the median of the longer side until every part has at most
# count loads and spans at most span microns either way
proc split_loads {loads count span} {
  set parts {}
  set pending [list $loads]
  while {[llength $pending]} {
    set pending [lassign $pending part]
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] <= $count && $width <= $span && $height <= $span} {
      lappend parts $part
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $part]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $parts
}

# Collect the scan enable loads (flop SE pins, clock gate test enables and any
# logic) behind the buffers and inverter pairs that timing-driven placement put
# on scan_en
set load_pins {}
set old_buffers {}
set nets [list [list $scan_enable_net 0]]
while {[llength $nets]} {
  set next_nets {}
  foreach item $nets {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        lappend old_buffers $inst
        lappend next_nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master_name]}]]
      } elseif {$inverted} {
        error "scan enable tree: [$inst getName] takes scan_en inverted"
      } else {
        lappend load_pins $iterm
      }
    }
  }
  set nets $next_nets
}

# Take those cells out, so that every load hangs on the port net
foreach iterm $load_pins {
  if {[$iterm getNet] ne $scan_enable_net} {
    $iterm disconnect
    $iterm connect $scan_enable_net
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set loads {}
foreach iterm $load_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "scan enable tree: [llength $loads] loads on scan_en, [llength $old_buffers] placement buffers taken out"

# Build the tree from the leaves up. Each level drives clusters of the loads
# below it from a buffer at their centre, and the last level's settings repeat
# with twice the span until the port drives few enough loads.
set tree_buffers {}
set level_buffers {}
set level 0
while {[llength $loads] > $scan_enable_port_loads} {
  if {$level < [llength $scan_enable_levels]} {
    lassign [lindex $scan_enable_levels $level] buffer_cell count span
  } else {
    set span [expr {2 * $span}]
  }
  incr level
  set parts [split_loads $loads $count $span]
  set next_loads {}
  set largest 0
  set widest 0.0
  foreach part $parts {
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $part]}]
    set name scan_en_tree_$level
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $part {lindex $load 0}] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    set name [get_full_name $buffer]
    lappend tree_buffers $name
    lappend next_loads [list $name/A $x $y]
    set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set largest [expr {max($largest, [llength $part])}]
  }
  puts [format "scan enable tree: level %d, %d %s, largest fanout %d, widest cluster %.0f um" \
    $level [llength $parts] $buffer_cell $largest $widest]
  lappend level_buffers [lrange $tree_buffers end-[expr {[llength $parts] - 1}] end]
  set loads $next_loads
}

# Keep the tree from the repairs, which would size and rebuild it
set_dont_touch [get_cells $tree_buffers]
puts "scan enable tree: [llength $tree_buffers] buffers in $level levels, port drives [llength $loads]"

# Report the worst slew at each level's loads on the placement estimate
estimate_parasitics -placement
set level 0
foreach names $level_buffers {
  incr level
  set worst 0.0
  foreach name $names {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  puts [format "scan enable tree: level %d, worst slew %.1f ps" $level $worst]
}
