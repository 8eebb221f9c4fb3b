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

# Build the trees with buffers alone, so that every leaf keeps the clock's
# polarity, and bound their skew. Left free, the tree builder and the later
# repairs spend skew on data paths, which widened the register spread to 90 ps
# and cost 17,000 hold buffers in run 11. The build command's skew bound is the
# layout tool's own and stands in the hook that CLOCK_TREE_HOOK names.
if {![info exists ::env(CLOCK_TREE_HOOK)] || ![file exists $::env(CLOCK_TREE_HOOK)]} {
  error "cts: CLOCK_TREE_HOOK names no file"
}
source $::env(CLOCK_TREE_HOOK)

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

# Find the mean clock arrival of the registers that drive a macro's inputs,
# through any logic in between
proc feeding_register_arrival {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set total 0.0
  set count 0
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {![get_property [get_cells [$inst getName]] is_clock_gate]} {
          set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
          incr count
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next_nets [$input getNet]
        }
      }
    }
    set nets $next_nets
  }
  return [expr {$count ? $total / $count : ""}]
}

# Hang each macro on the register tree, the lead of the clock plan ahead of
# the registers that feed it. A copy of the nearest leaf buffer clocks the
# macro alone, driven from the first net up that leaf's branch that is early
# enough, and delay buffers then bring the macro's arrival to within the
# tolerance of its aim. The buffers keep their place through the repairs.
estimate_parasitics -placement
set dbu [$block getDefUnits]
set macro_count 0
set macro_leads {}
foreach item $macro_clock_pins {
  lassign $item clock_pin clock_net
  set macro [$clock_pin getInst]
  set leaves [leaf_buffers $clock_net]
  if {![llength $leaves]} {
    error "cts: no leaf buffer under [$clock_net getName] for [$macro getName]"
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
  set register_arrival [feeding_register_arrival $macro]
  if {$register_arrival eq ""} {
    set register_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
  }
  set target [expr {$register_arrival - $cts_macro_lead}]
  $clock_pin connect [[$leaf findITerm A] getNet]
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set clock_buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] \
    -load_pins [list [$macro getName]/clk] -location $location \
    -buffer_name macro_clock_$macro_count -net_name macro_clock_$macro_count]
  set buffers [list $clock_buffer]
  set buffer_input [[$block findInst [get_full_name $clock_buffer]] findITerm A]

  # Move the buffer's input up the branch while the macro is later than its aim
  estimate_parasitics -placement
  set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  while {$arrival > $target + $cts_macro_tolerance} {
    set driver [[$buffer_input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    $buffer_input disconnect
    $buffer_input connect $upper_net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  }

  # Add delay buffers while the macro is earlier than its aim
  set step 0
  while {$arrival < $target - $cts_macro_tolerance && $step < $cts_macro_delay_limit} {
    lappend buffers [insert_buffer -buffer_cell $cts_delay_buffer -load_pins [list [$macro getName]/clk] \
      -location $location -buffer_name macro_delay_${macro_count}_$step -net_name macro_delay_${macro_count}_$step]
    incr step
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  lappend macro_leads [expr {$register_arrival - $arrival}]
  incr macro_count
}
puts [format "cts: %d macros hung on the register trees, lead over their registers %.1f to %.1f ps, mean %.1f ps" \
  $macro_count [tcl::mathfunc::min {*}$macro_leads] [tcl::mathfunc::max {*}$macro_leads] \
  [expr {[tcl::mathop::+ {*}$macro_leads] / [llength $macro_leads]}]]

# Order each chain by clock arrival, latest first, so that no link needs hold buffers
source [file join $flow_dir scan_reorder.tcl]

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

# Balance the two trees to one insertion delay after routing. The placement
# estimate reads the large clk tree later than extraction does, and the small
# ctrl_clk tree about as extracted, so clk is aimed that much later here.
# Buffers go in at the root of the earlier clock while each brings the means
# closer to the aim by more than half a step.
estimate_parasitics -placement
set clk_latency [mean_register_latency clk]
set ctrl_latency [mean_register_latency ctrl_clk]
puts [format "cts: mean register latency clk %.1f ps, ctrl_clk %.1f ps, aim clk %.1f ps later" \
  $clk_latency $ctrl_latency $cts_clock_offset]
set excess [expr {$clk_latency - $ctrl_latency - $cts_clock_offset}]
set early_clock [expr {$excess > 0 ? "ctrl_clk" : "clk"}]
set gap [expr {abs($excess)}]
set root_net [[$block findBTerm $early_clock] getNet]
set step [expr {2 * $cts_balance_tolerance}]
set delay_buffers 0
while {$gap > $step / 2 && $delay_buffers < $cts_balance_limit} {
  insert_buffer -net [$root_net getName] -buffer_cell $cts_delay_buffer \
    -buffer_name ${early_clock}_balance -net_name ${early_clock}_balance
  incr delay_buffers
  estimate_parasitics -placement
  set excess [expr {[mean_register_latency clk] - [mean_register_latency ctrl_clk] - $cts_clock_offset}]
  set new_gap [expr {$early_clock eq "ctrl_clk" ? $excess : -$excess}]
  set step [expr {max($gap - $new_gap, $cts_balance_tolerance)}]
  set gap $new_gap
  puts [format "cts: %d buffers at the root of %s, %.1f ps short of the aim" $delay_buffers $early_clock $gap]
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
