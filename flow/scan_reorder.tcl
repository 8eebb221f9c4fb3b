# Scan chain order by clock arrival

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the chains in the order that stitching wrote them
set chain_path [file join $build_dir scan_chains.txt]
set chain_file [open [file join $build_dir scan_chains_place.txt]]
set chain_header ""
set chains {}
foreach line [split [read $chain_file] \n] {
  if {[string match "#*" $line]} {
    set chain_header $line
  } elseif {[string match "chain *" $line]} {
    lappend chains [list [lrange $line 1 4] {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
  }
}
close $chain_file

# Take the clock arrival of every chain flop at the slow corner, and the leaf
# of the tree that drives its clock pin
estimate_parasitics -placement
proc flop_record {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: no instance $name"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf_pin [$clock_net getFirstOutput]
  set leaf [expr {$leaf_pin eq "NULL" ? [$clock_net getName] : [[$leaf_pin getInst] getName]}]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [get_property [get_pins $name/CLK] arrival_max_rise] $leaf]
}

# Sum the wire between neighbours, and find the worst link, where the capture
# clock arrives latest after the launch clock
proc chain_links {flops} {
  set wire 0.0
  set worst -1e9
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set wire [expr {$wire + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
    set worst [expr {max($worst, [lindex $to 3] - [lindex $from 3])}]
  }
  return [list $wire $worst]
}

# Order a set of flops as a serpentine over bands of the given height
proc serpentine {flops band downward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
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

# Find the pin that takes the last flop's output toward scan_out: the input of
# the first buffer on the way to the port that drives nothing else
proc scan_out_pin {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pin ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    error "scan reorder: no buffer drives $port_name"
  }
  return $pin
}

# Remove the buffers and inverters that drove only scan inputs, once they drive nothing
proc remove_unloaded {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Group each chain's flops by clock leaf and bin the groups by their mean
# arrival. The bins run from the latest clock to the earliest, so that every
# link between bins launches no earlier than it captures, and inside a bin the
# capture clock is at most one step late. Each bin is a serpentine over the
# chain's strip, top down and bottom up in turn, and an odd last bin runs down
# the west half and up the east, so that the chain leaves its last bin heading
# north, where scan_out is.
set wire_before 0.0
set wire_after 0.0
set link_buffer_total 0
set new_chains {}

# Take every chain flop's record, and each clock's mean arrival over them
set chain_flops {}
set clock_sums [dict create]
set clock_counts [dict create]
foreach chain $chains {
  lassign $chain header names
  set root [lindex $header 3]
  set flops [lmap name $names {flop_record $name}]
  lappend chain_flops $flops
  foreach flop $flops {
    dict incr clock_counts $root
    dict set clock_sums $root [expr {[dict exists $clock_sums $root] ? [dict get $clock_sums $root] + [lindex $flop 3] : [lindex $flop 3]}]
  }
}

# Pick a chain end among the flops whose clock lies near its clock's mean,
# the one nearest the given flop. The first and last flops are port registers,
# whose clock sign-off holds to the mean, while the order by arrival would put
# the chain's latest clock first and its earliest last.
proc end_flop {flops mean near window} {
  set best ""
  set best_score 1e12
  foreach flop $flops {
    set offset [expr {abs([lindex $flop 3] - $mean)}]
    set distance [expr {abs([lindex $flop 1] - [lindex $near 1]) + abs([lindex $flop 2] - [lindex $near 2])}]
    set score [expr {$offset <= $window ? $distance : 1e6 + $offset}]
    if {$score < $best_score} {
      set best $flop
      set best_score $score
    }
  }
  return $best
}

foreach chain $chains flops $chain_flops {
  lassign $chain header names
  lassign $header index scan_in scan_out root
  lassign [chain_links $flops] old_wire old_worst

  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 4] $flop
  }
  set bins [dict create]
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 3}]] / [llength $members]}]
    dict lappend bins [expr {int(floor($mean / $scan_reorder_step))}] {*}$members
  }
  set bin_keys [lsort -integer -decreasing [dict keys $bins]]
  set ordered {}
  set pass 0
  foreach key $bin_keys {
    set members [dict get $bins $key]
    if {$pass == [llength $bin_keys] - 1 && $pass % 2 == 0} {
      set xs [lsort -real [lmap flop $members {lindex $flop 1}]]
      set middle [lindex $xs [expr {[llength $xs] / 2}]]
      set west {}
      set east {}
      foreach flop $members {
        if {[lindex $flop 1] < $middle} {
          lappend west $flop
        } else {
          lappend east $flop
        }
      }
      lappend ordered {*}[serpentine $west $scan_band_height 1] {*}[serpentine $east $scan_band_height 0]
    } else {
      lappend ordered {*}[serpentine $members $scan_band_height [expr {$pass % 2 == 0}]]
    }
    incr pass
  }

  # Put flops near the clock's mean at both ends
  set clock_mean [expr {[dict get $clock_sums $root] / [dict get $clock_counts $root]}]
  set head [end_flop $ordered $clock_mean [lindex $ordered 0] $scan_end_window]
  set ordered [concat [list $head] [lsearch -all -inline -not -exact $ordered $head]]
  set tail [end_flop [lrange $ordered 1 end] $clock_mean [lindex $ordered end] $scan_end_window]
  set ordered [concat [lsearch -all -inline -not -exact $ordered $tail] [list $tail]]
  puts [format "scan reorder: chain %2d ends at %+5.1f ps and %+5.1f ps from its clock's mean of %5.1f ps" \
    $index [expr {[lindex $head 3] - $clock_mean}] [expr {[lindex $tail 3] - $clock_mean}] $clock_mean]
  lassign [chain_links $ordered] new_wire new_worst
  set wire_before [expr {$wire_before + $old_wire}]
  set wire_after [expr {$wire_after + $new_wire}]
  puts [format "scan reorder: chain %2d on %-8s %5d flops, %4d leaves in %2d bins, %6.0f um between flops (was %6.0f), latest capture %+5.1f ps (was %+5.1f)" \
    $index $root [llength $ordered] [dict size $groups] [llength $bin_keys] $new_wire $old_wire $new_worst $old_worst]

  # Rewire: scan_in's net into the first SI, each QN into the next SI and the
  # last QN into the path to scan_out
  set head_net [[[lindex $flops 0 0] findITerm SI] getNet]
  set tail_pin [scan_out_pin $scan_out]
  set old_nets {}
  foreach flop $flops {
    set scan_input [[lindex $flop 0] findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    if {$net ne $head_net} {
      lappend old_nets [$net getName]
    }
  }
  set previous $head_net
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set tail_net [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous
  lappend old_nets [$tail_net getName]
  foreach net [lsort -unique $old_nets] {
    remove_unloaded $net
  }

  # Buffer the long links next to their launching flop, so that the wire
  # does not load a QN that also drives functional logic
  set tail_box [[$tail_pin getInst] getBBox]
  set tail [list [$tail_pin getInst] [expr {([$tail_box xMin] + [$tail_box xMax]) / 2.0 / $dbu}] \
    [expr {([$tail_box yMin] + [$tail_box yMax]) / 2.0 / $dbu}]]
  foreach from $ordered to [concat [lrange $ordered 1 end] [list $tail]] {
    lassign $from from_inst from_x from_y
    lassign $to to_inst to_x to_y
    if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $scan_link_length} {
      continue
    }
    set load_pin "[$to_inst getName]/SI"
    if {$to eq $tail} {
      set load_pin "[$to_inst getName]/[[$tail_pin getMTerm] getName]"
    }
    insert_buffer -buffer_cell $scan_link_buffer -load_pins [list $load_pin] \
      -location [list $from_x $from_y] -buffer_name scan_link -net_name scan_link
    incr link_buffer_total
  }
  lappend new_chains [list $header [lmap flop $ordered {[lindex $flop 0] getName}]]
}
puts [format "scan reorder: %.0f um between flops, was %.0f um, %d long links buffered" $wire_after $wire_before $link_buffer_total]

# Write the chain file anew in the same form
set chain_file [open $chain_path w]
puts $chain_file $chain_header
foreach chain $new_chains {
  lassign $chain header names
  puts $chain_file "chain [join $header] [llength $names]"
  foreach name $names {
    puts $chain_file "  $name"
  }
}
close $chain_file
