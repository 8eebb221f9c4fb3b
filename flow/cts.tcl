# Ustka-RFE clock tree

set stage_input [file join $::env(BUILD_DIR) 3_place.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Price clock wires as the layer they are routed on, in place of the kit's
# estimate, which is nearly three times M5's resistance
set_wire_rc -clock -layer $cts_wire_layer

# Take the macros off their clock nets for the tree. The tree builder would
# give them a tree of their own that arrives well before the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend macro_clock_pins [list $clock_pin $clock_net]
  $clock_pin disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Build the trees with buffers alone, so that every leaf keeps the clock's polarity
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Collect the tree buffers that a clock net reaches through tree buffers
# alone and that drive registers
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      set has_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {$master_name in $::cts_buffers || $master_name eq $::cts_root_buffer} {
          lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[[[$iterm getInst] getMaster] findMTerm SI] ne "NULL" || [string match DFF* $master_name]} {
          set has_register 1
        }
      }
      set driver [$net getFirstOutput]
      if {$has_register && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
    set nets $next_nets
  }
  return $leaves
}

# Hang each macro on the register tree, a set time ahead of the registers
# near it. A copy of the nearest leaf buffer clocks the macro alone, driven
# from the first net up that leaf's branch that is early enough. The lead
# covers most of the macros' 50 ps input hold, where the registers feed them
# straight, and gives the read paths out of the macros the same time more.
estimate_parasitics -placement
set dbu [$block getDefUnits]
set macro_count 0
foreach item $macro_clock_pins {
  lassign $item clock_pin clock_net
  set leaves [leaf_buffers $clock_net]
  if {![llength $leaves]} {
    error "cts: no leaf buffer under [$clock_net getName] for [[$clock_pin getInst] getName]"
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  set leaf [lindex $best 0]
  set target [expr {[get_property [get_pins [$leaf getName]/A] arrival_max_rise] - $cts_macro_lead}]
  set source_net [[$leaf findITerm A] getNet]
  while {[$source_net getFirstOutput] ne "NULL"} {
    set driver [[$source_net getFirstOutput] getInst]
    if {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] <= $target} {
      break
    }
    set source_net [[$driver findITerm A] getNet]
  }
  $clock_pin connect $source_net
  insert_buffer -buffer_cell [[$leaf getMaster] getName] \
    -load_pins [list [[$clock_pin getInst] getName]/clk] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock_$macro_count -net_name macro_clock_$macro_count
  incr macro_count
}
puts "cts: $macro_count macros hung on the register trees"

# Find the mean latency of the registers of a clock at the slow corner,
# leaving out macros and clock gates
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $::macro_masters} {
      continue
    }
    if {[get_property $inst is_clock_gate]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Balance the two trees to one insertion delay. Buffers go in at the root of
# the earlier clock while each brings the means closer by more than half a step.
estimate_parasitics -placement
set clk_latency [mean_register_latency clk]
set ctrl_latency [mean_register_latency ctrl_clk]
puts [format "cts: mean register latency clk %.1f ps, ctrl_clk %.1f ps" $clk_latency $ctrl_latency]
if {$clk_latency < $ctrl_latency} {
  set early_clock clk
  set gap [expr {$ctrl_latency - $clk_latency}]
} else {
  set early_clock ctrl_clk
  set gap [expr {$clk_latency - $ctrl_latency}]
}
set root_net [[$block findBTerm $early_clock] getNet]
set step [expr {2 * $cts_balance_tolerance}]
set delay_buffers 0
while {$gap > $step / 2 && $delay_buffers < $cts_balance_limit} {
  insert_buffer -net [$root_net getName] -buffer_cell $cts_delay_buffer \
    -buffer_name ${early_clock}_balance -net_name ${early_clock}_balance
  incr delay_buffers
  estimate_parasitics -placement
  set late_latency [mean_register_latency [expr {$early_clock eq "clk" ? "ctrl_clk" : "clk"}]]
  set new_gap [expr {$late_latency - [mean_register_latency $early_clock]}]
  set step [expr {max($gap - $new_gap, $cts_balance_tolerance)}]
  set gap $new_gap
  puts [format "cts: %d buffers at the root of %s, %.1f ps earlier than the other clock" $delay_buffers $early_clock $gap]
}
detailed_placement

# Time with the built tree: the constraints give port budgets against the mean register arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_corner_timing "cts before repair"

# Repair setup, then hold at both corners with some margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# Report the trees and timing at both corners
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -corner ss -digits 1
report_checks -path_delay min -corner ff -digits 1
report_corner_timing cts
report_unit_slack cts ss $unit_report_paths
report_design_area

write_db [file join $build_dir 4_cts.odb]
write_def [file join $build_dir 4_cts.def]
