# Ustka-RFE clock tree

set stage_input [file join $::env(BUILD_DIR) 3_place.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]

# Price clock wires as the layer they are routed on, in place of the kit's
# estimate, which is nearly three times M5's resistance
set_wire_rc -clock -layer $cts_wire_layer

# Take the macros off their clock nets while the register trees are built. The
# tree builder would balance them with the registers, and they are to lead.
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
# and cost 17,000 hold buffers in run 11. The build commands' skew bound is the
# layout tool's own and stands in the hook that CLOCK_TREE_HOOK names.
if {![info exists ::env(CLOCK_TREE_HOOK)] || ![file exists $::env(CLOCK_TREE_HOOK)]} {
  error "cts: CLOCK_TREE_HOOK names no file"
}
source $::env(CLOCK_TREE_HOOK)
build_register_trees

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

# Give the macros a tree of their own from the clock port, beside the register
# tree, so that tapping it adds no load to the register tree's branches
set clock_port_net [[$block findBTerm clk] getNet]
set macro_loads {}
foreach item $macro_clock_pins {
  set clock_pin [lindex $item 0]
  $clock_pin connect $clock_port_net
  lappend macro_loads [[$clock_pin getInst] getName]/clk
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDefUnits]
set macro_root [insert_buffer -buffer_cell $cts_root_buffer -load_pins $macro_loads \
  -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - 2.0}]] \
  -buffer_name macro_clock_root -net_name macro_clock_root]
set macro_root_inst [$block findInst [get_full_name $macro_root]]
set macro_root_net [[$macro_root_inst findITerm Y] getNet]
build_net_tree [$macro_root_net getName]

# Measure each macro's lead over the registers that feed it
proc macro_leads {} {
  estimate_parasitics -placement
  set leads {}
  foreach item $::macro_clock_pins {
    set macro [[lindex $item 0] getInst]
    set register_arrival [feeding_register_arrival $macro]
    if {$register_arrival eq ""} {
      continue
    }
    lappend leads [expr {$register_arrival - [get_property [get_pins [$macro getName]/clk] arrival_max_rise]}]
  }
  return $leads
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Bring the mean lead to within the tolerance of the plan's lead by delay
# buffers at the root of the macro tree, or at the root of the register tree
# where the macro tree is too slow
set register_root ""
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [get_full_name $macro_root]} {
    set register_root [[$iterm getInst] getName]
  }
}
if {$register_root eq ""} {
  error "cts: no register tree root on [$clock_port_net getName]"
}
set leads [macro_leads]
set macro_delays 0
set register_delays 0
while {[mean $leads] > $cts_macro_lead + $cts_macro_tolerance && $macro_delays < $cts_balance_limit} {
  insert_buffer -buffer_cell $cts_delay_buffer -load_pins [list [get_full_name $macro_root]/A] \
    -buffer_name macro_clock_delay -net_name macro_clock_delay
  incr macro_delays
  set leads [macro_leads]
}
while {[mean $leads] < $cts_macro_lead - $cts_macro_tolerance && $register_delays < $cts_balance_limit} {
  insert_buffer -buffer_cell $cts_delay_buffer -load_pins [list $register_root/A] \
    -buffer_name clk_register_delay -net_name clk_register_delay
  incr register_delays
  set leads [macro_leads]
}
puts [format "cts: %d delay buffers at the macro root, %d at the register root, lead over the feeding registers %.1f to %.1f ps, mean %.1f ps" \
  $macro_delays $register_delays [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean $leads]]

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
