# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock port behind a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Collect the scan flops by clock domain. The reset synchronizers were left
# plain by the scan swap and stay out of the chains.
set domain_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL"} {
    if {[$master findMTerm CLK] ne "NULL" && [string match DFF* [$master getName]]} {
      lappend plain_flops [$inst getName]
    }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "scan stitch: [llength $plain_flops] plain flops stay off the chains:"
foreach name [lsort $plain_flops] {
  puts "scan stitch:   $name"
}

# Share the chains between the domains by flop count, at least one each
set flop_total 0
dict for {root flops} $domain_flops {
  incr flop_total [llength $flops]
}
set domain_chains [dict create]
set spare_chains $scan_chain_count
foreach root [lsort [dict keys $domain_flops]] {
  if {$root eq $scan_main_clock} {
    continue
  }
  set share [expr {max(1, round(double([llength [dict get $domain_flops $root]]) * $scan_chain_count / $flop_total))}]
  dict set domain_chains $root $share
  incr spare_chains -$share
}
dict set domain_chains $scan_main_clock $spare_chains

# Order a set of flops as a serpentine over bands of height band, top down or bottom up
proc serpentine {flops band downward} {
  set rows [dict create]
  foreach flop $flops {
    set row [expr {int(floor([lindex $flop 2] / $band))}]
    dict lappend rows $row $flop
  }
  set row_keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set row_keys [lreverse $row_keys]
  }
  set ordered {}
  set eastward 1
  foreach row $row_keys {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Cut each domain into vertical strips of equal count, one a chain. Each chain
# runs down the west half of its strip and back up the east half, so that both
# of its ends lie near the north edge where the scan pins are.
set chains {}
dict for {root count} $domain_chains {
  set flops [lsort -real -index 1 [dict get $domain_flops $root]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set ordered [serpentine [lrange $strip 0 [expr {$middle - 1}]] $scan_band_height 1]
    lappend ordered {*}[serpentine [lrange $strip $middle end] $scan_band_height 0]
    set center 0.0
    foreach flop $strip {
      set center [expr {$center + [lindex $flop 1]}]
    }
    lappend chains [list [expr {$center / [llength $strip]}] $root $ordered]
  }
}

# Pair the chains with the scan ports from west to east
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
}
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_x [port_x "scan_in\[$index\]"]
  set out_x [port_x "scan_out\[$index\]"]
  lappend ports [list $index [expr {($in_x + $out_x) / 2}] $in_x $out_x]
}
set ports [lsort -real -index 1 $ports]
set chains [lsort -real -index 0 $chains]

# Give a flop's QN pin a net, which it lacks when synthesis left QN unread
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Drive scan_out from the last flop of its chain. The tie that held the port
# low is removed once nothing else reads it.
proc connect_scan_out {port_name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "scan stitch: $port_name has no driver"
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    odb::dbInst_destroy $driver
    set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]
    set driver [odb::dbInst_create $block $buffer_master "${port_name}_scan_buffer"]
    [$driver findITerm Y] connect $port_net
    set input [$driver findITerm A]
  } else {
    set old_net [$input getNet]
    $input disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  $input connect $net
}

# Stitch: scan_in into the first SI, each QN into the next SI, the last QN to
# scan_out. SDFH has only QN, so every stage inverts what it shifts on.
set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file "# chain port clock flops; flops from scan_in to scan_out, each stage inverting"
foreach chain $chains port $ports {
  lassign $chain center root ordered
  lassign $port index port_center in_x out_x
  if {$in_x > $out_x} {
    set ordered [lreverse $ordered]
  }
  set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in_net
  set wire 0.0
  set last_xy ""
  foreach flop $ordered {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    if {$last_xy ne ""} {
      set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    }
    set last_xy [list $x $y]
  }
  connect_scan_out "scan_out\[$index\]" $previous
  set length [llength $ordered]
  set first_name [[lindex $ordered 0 0] getName]
  set last_name [[lindex $ordered end 0] getName]
  puts [format "scan stitch: chain %2d on %-8s %5d flops, %7.0f um between flops, %s" \
    $index $root $length $wire [expr {$length % 2 ? "inverting" : "non-inverting"}]]
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $root $length"
  foreach flop $ordered {
    puts $chain_file "  [[lindex $flop 0] getName]"
  }
}
close $chain_file

# Keep the stitched order for the clock tree stage, which orders the chains anew
file copy -force [file join $build_dir scan_chains.txt] [file join $build_dir scan_chains_place.txt]
