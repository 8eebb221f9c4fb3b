# Ustka-RFE ECO netlist with scan

set stage_input [file join $::env(BUILD_DIR) 1_synth.v]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]

# Swap the flops to scan flops as the floorplan stage does
source [file join $flow_dir scan_swap.tcl]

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

# Drive a scan output from a chain's last flop through the buffer that synthesis
# put on it. The tie that held the buffer low goes once nothing else reads it.
proc connect_scan_out {port_name net} {
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set input ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
    }
  }
  if {$input eq "" || $input eq "NULL"} {
    error "eco scan: $port_name has no buffer"
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

# Stitch the chains in the order of the start database, so that the layout
# keeps every scan link. Flops that are new in this revision keep SI on their
# own QN here and join a chain by place in the layout.
set chain_file [open [file join $::env(ECO_START) scan_chains.txt]]
set chains {}
set chain ""
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> index scan_in scan_out root]} {
    if {$chain ne ""} {
      lappend chains $chain
    }
    set chain [list $index $scan_in $scan_out $root {}]
  } elseif {$chain ne "" && [string trim $line] ne ""} {
    lset chain 4 [concat [lindex $chain 4] [list [string trim $line]]]
  }
}
lappend chains $chain
close $chain_file

set missing 0
set stitched 0
foreach chain $chains {
  lassign $chain index scan_in scan_out root flops
  set previous [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco scan: $name of chain $index is gone"
      incr missing
      continue
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    incr stitched
  }
  connect_scan_out $scan_out $previous
}
puts "eco scan: [llength $chains] chains, $stitched flops stitched in the start order, $missing gone"

# List the scan flops that no chain holds yet
set new_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
    lappend new_flops [$inst getName]
  }
}
puts "eco scan: [llength $new_flops] new flops to place in chains"
foreach name $new_flops {
  puts "eco scan:   $name"
}

write_verilog [file join $build_dir 1_synth_scan.v]
