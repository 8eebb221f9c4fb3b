# Ustka-RFE ECO on the routed database

set start_dir $::env(ECO_START)
set stage_input [file join $start_dir 6_final.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_netlist [file join $build_dir 1_synth_scan.v]

# Time the start database on its own parasitics
set ::clock_tree_built 1
read_flow_constraints
foreach corner {ss ff} {
  read_spef -corner $corner [file join $start_dir 6_final.spef]
}
report_corner_timing "eco before"

# Record every cell of the start but the fillers: master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fill_cells} {
    continue
  }
  dict set start_cells [$inst getName] [list $master_name [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start database, fillers aside"

# Find the clock tree's cells: the drivers of clock nets
proc clock_tree_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}
set start_tree [clock_tree_cells]
puts "eco: [dict size $start_tree] clock tree cells in the start database"

# Find the gates whose outputs drive nothing
proc dead_gates {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}
set start_dead [dict create]
foreach inst [dead_gates] {
  dict set start_dead [$inst getName] 1
}
puts "eco: [dict size $start_dead] gates of the start drive nothing and stay"

# Take the fillers out and follow every edit from here for the global router
remove_fillers
global_route -start_incremental

# Bring in the ECO netlist. The command is the layout tool's own and stands in
# the hook that ECO_NETLIST_HOOK names: it reads eco_netlist, keeps every cell
# whose signal still serves and sets eco_changed_nets.
if {![info exists ::env(ECO_NETLIST_HOOK)] || ![file exists $::env(ECO_NETLIST_HOOK)]} {
  error "eco: ECO_NETLIST_HOOK names no file"
}
source $::env(ECO_NETLIST_HOOK)
if {![info exists eco_changed_nets]} {
  error "eco: the hook gave no count of changed nets"
}
puts "eco: $eco_changed_nets nets changed by the netlist update"

# Nets whose pins change below lose their wires before routing
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

# Sweep the gates that the update left driving nothing, until none is left.
# Gates that drove nothing in the start database are left as they were.
set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [dead_gates] {
    if {[dict exists $start_dead [$inst getName]]} {
      continue
    }
    puts "eco: sweep [[$inst getMaster] getName] [$inst getName]"
    set dead_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend dead_nets $net
      } else {
        touch $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $dead_nets {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
    incr swept
    set sweeping 1
  }
}
puts "eco: $swept gates swept"

# Buffer each input port that now meets logic, as the placement stage buffers
# every port: a port that the start left unread (a reserved sideband bit) is
# read by the revision's new logic straight from its pin. The buffer stands at
# the pin, and the legalization below moves it into a row.
set eco_port_buffer BUFx2_ASAP7_75t_R
set port_buffers 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set logic_loads {}
  foreach iterm [$net getITerms] {
    if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      lappend logic_loads $iterm
    }
  }
  if {[llength $logic_loads] == 0} {
    continue
  }
  set port_name [$bterm getName]
  set safe_name [string map {[ _ ] _} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] eco_input_$safe_name]
  set buffered_net [odb::dbNet_create $block eco_input_${safe_name}_net]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  touch $net
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  touch $buffered_net
  puts "eco: input port $port_name buffered by [$buffer getName] for [llength $logic_loads] logic loads"
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered"

# Collect the new and changed cells
set new_cells {}
set new_names [dict create]
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend new_cells $inst
  dict set new_names $name 1
  if {![dict exists $start_cells $name] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_cells] new or changed cells, [llength $new_flops] new flops"

# Legalize the new cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Find the cell that sources a clock net: a port or a clock gate, through tree buffers
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$source eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set source [clock_source [$input getNet]]
    } else {
      set source [$inst getName]
    }
  }
  set clock_sources($net) $source
  return $source
}

# Hang each new flop on the leaf net of the nearest register behind the same
# clock source, from its own unit where it has one. The netlist update hangs it
# on some net of its clock, and a neighbour's leaf keeps the new flop's skew to
# the registers it exchanges data with as small as theirs.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $new_names [$inst getName]]} {
    lappend registers $inst
  }
}
set flop_leaves {}
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set old_net [$clock_pin getNet]
  set source [clock_source $old_net]
  set unit [string range [$flop getName] 0 [string last . [$flop getName]]]
  lassign [$flop getLocation] x y
  set best ""
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_source $net] ne $source} {
      continue
    }
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {![string match "${unit}*" [$register getName]]} {
      set distance [expr {$distance + 1e9}]
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $register $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no register shares the clock source $source of [$flop getName]"
  }
  lassign $best register distance leaf_net
  if {$leaf_net ne $old_net} {
    touch $old_net
    touch $leaf_net
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  puts [format "eco: clock of %s on %s (%s, beside %s, %.1f um away), was %s" [$flop getName] [$leaf_net getName] \
    [$leaf_driver getName] [$register getName] [expr {fmod($distance, 1e9) / $dbu}] [$old_net getName]]
  lappend flop_leaves [list [$flop getName] [$leaf_net getName] [$register getName]]
}

# Read the start's chains, leaving out the flops that the netlist update removed,
# as the scan netlist step does
set chain_file [open [file join $start_dir scan_chains.txt]]
set chain_header [gets $chain_file]
set chains {}
set chain ""
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> index scan_in scan_out root]} {
    if {$chain ne ""} {
      lappend chains $chain
    }
    set chain [list $index $scan_in $scan_out $root {}]
  } elseif {$chain ne "" && [string trim $line] ne ""} {
    if {[$block findInst [string trim $line]] ne "NULL"} {
      lset chain 4 [concat [lindex $chain 4] [list [string trim $line]]]
    }
  }
}
lappend chains $chain
close $chain_file

# Find the clock port behind a flop, through clock gates and tree buffers
proc clock_port {inst} {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set gate [[ord::get_db_block] findInst $source]
  if {$gate eq "NULL"} {
    return $source
  }
  return [clock_port $gate]
}

# Stitch each new flop into the chain of its clock ahead of the nearest chain
# flop: the new flop takes that flop's scan input and feeds it from its own QN.
# Every stage inverts, so the chain file records the new order for the flush.
set flop_chains {}
foreach flop $new_flops {
  set root [clock_port $flop]
  lassign [$flop getLocation] x y
  set best ""
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    lassign [lindex $chains $chain_index] index scan_in scan_out chain_root flops
    if {$chain_root ne $root} {
      continue
    }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set inst [$block findInst [lindex $flops $position]]
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain_index $position $distance $inst]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain on clock $root for [$flop getName]"
  }
  lassign $best chain_index position distance next_flop
  set next_input [$next_flop findITerm SI]
  set chain_net [$next_input getNet]
  set own_output [[$flop findITerm QN] getNet]
  touch $chain_net
  touch $own_output
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  $next_input disconnect
  $next_input connect $own_output
  set chain [lindex $chains $chain_index]
  lset chain 4 [linsert [lindex $chain 4] $position [$flop getName]]
  lset chains $chain_index $chain
  puts [format "eco: scan of %s into chain %d ahead of %s (%.1f um away)" [$flop getName] [lindex $chain 0] \
    [$next_flop getName] [expr {double($distance) / $dbu}]]
  lappend flop_chains [list [$flop getName] [lindex $chain 0] [$next_flop getName]]
}

# Write the chains for the scan flush
set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file $chain_header
foreach chain $chains {
  lassign $chain index scan_in scan_out root flops
  puts $chain_file "chain $index $scan_in $scan_out $root [llength $flops]"
  foreach name $flops {
    puts $chain_file "  $name"
  }
}
close $chain_file

# Drop the wires of every net whose pins changed, then route the changes
set rewired 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: wires of $rewired more nets dropped for routing"
global_route -end_incremental -verbose
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file [file join $build_dir 6_eco_drc.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_file -verbose 1

# Count the router's violations
proc drc_count {drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}
puts "eco: [drc_count $drc_file] router violations after the first route"

# Time the routed edit on extracted wires, read into each corner
set extract_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $extract_rules
set routed_spef [file join $build_dir 6_eco_routed.spef]
write_spef $routed_spef
foreach corner {ss ff} {
  read_spef -corner $corner $routed_spef
}
file delete $routed_spef
report_corner_timing "eco routed"
puts "eco routed: worst setup path at ss"
report_checks -path_delay max -corner ss -fields {fanout} -digits 1

# The repair frees one path an end, the worst. Once it has sped that path up,
# another path to the same end, through cells that it held, may miss. A further
# pass, on wires extracted anew, frees the paths that still miss and repairs
# again, up to eco_repair_passes passes.
set eco_repair_passes 2

# Repair hold to 4 ps at FF, below the 8 ps that the base's hold pad stage
# leaves: every end that the repair frees costs cells of the ECO's limit, and
# the repair undoes a round that takes hold below its aim however much setup it
# wins. An ECO end between the two aims stays, and the sign-off's extraction
# reads hold a few picoseconds worse than the flow's.
set repair_hold_margin 4.0
for {set pass 1} {$pass <= $eco_repair_passes} {incr pass} {
  if {$pass > 1} {
    extract_parasitics -ext_model_file $extract_rules
    write_spef $routed_spef
    foreach corner {ss ff} {
      read_spef -corner $corner $routed_spef
    }
    file delete $routed_spef
    if {[llength [endpoint_ends ss max 1 0]] == 0 && [llength [endpoint_ends ff min 1 0]] == 0} {
      break
    }
    report_corner_timing "eco routed, pass $pass"
  }
  # Hold the repair to the new cells, the nets whose pins changed and the paths
  # that now miss the repair's margins. Left free, the hold repair pads narrow
  # ends all over the design again (about 300 buffers and 50 sizes for one new
  # scan link), which the cell limit of an ECO can't take. Clock nets stay held.
  set free_cells [dict create]
  set free_nets [dict create]
  foreach inst $new_cells {
    dict set free_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  dict for {name net} $touched_nets {
    dict set free_nets $name 1
  }
  # A setup miss that the new logic spreads over more than eco_spread_ends ends is
  # repaired where their paths share cells: a cell or net of the setup paths is
  # then left free only where at least eco_shared_paths of them pass, so that the
  # repair speeds the shared cone and not each end's own flop and last gate (the
  # cell limit of an ECO can't take one change an end). Fewer setup ends, and hold
  # ends, stay free along their whole paths.
  foreach {corner delay margin} [list ss max $repair_setup_margin ff min $repair_hold_margin] {
    set path_ends [endpoint_ends $corner $delay 1000000 $margin]
    puts "eco: [llength $path_ends] $delay delay ends under $margin ps at $corner"
    set cell_paths [dict create]
    set net_paths [dict create]
    foreach path_end $path_ends {
      set path_cells [dict create]
      set path_nets [dict create]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL"} {
          dict set path_cells [$inst getName] 1
        }
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
          dict set path_nets [[sta::sta_to_db_net $net] getName] 1
        }
      }
      foreach name [dict keys $path_cells] {
        dict incr cell_paths $name
      }
      foreach name [dict keys $path_nets] {
        dict incr net_paths $name
      }
    }
    set least 1
    if {$delay eq "max" && [llength $path_ends] > $eco_spread_ends} {
      set least $eco_shared_paths
    }
    set shared 0
    dict for {name count} $cell_paths {
      if {$count >= $least} {
        dict set free_cells $name 1
        incr shared
      }
    }
    dict for {name count} $net_paths {
      if {$count >= $least} {
        dict set free_nets $name 1
      }
    }
    puts "eco: $shared cells on $delay delay paths left free, of [dict size $cell_paths] ($least paths or more a cell)"
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $free_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {[dict exists $free_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  puts "eco: repair free on [dict size $free_cells] cells and [dict size $free_nets] nets"

  # Repair on extracted wires as the repair stage does, through the hook that
  # ROUTE_REPAIR_HOOK names; it sets repair_violations
  if {![info exists ::env(ROUTE_REPAIR_HOOK)] || ![file exists $::env(ROUTE_REPAIR_HOOK)]} {
    error "eco: ROUTE_REPAIR_HOOK names no file"
  }
  # The repair legalizes the cells that it resizes, and that may shift a clock
  # tree cell beside them: lock the tree's cells in place while it runs
  set locked_tree {}
  foreach name [dict keys $start_tree] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked_tree [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $locked_tree] clock tree cells locked in place for the repair"
  source $::env(ROUTE_REPAIR_HOOK)
  foreach item $locked_tree {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  puts "eco: $repair_violations router violations left"
}
puts "eco: [check_antennas] antenna violations on the detailed routes"

# Fill every row again and join the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement

# Compare with the start by name, master and place
set added {}
set resized {}
set moved {}
set end_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fill_cells} {
    continue
  }
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend added "$master_name $name"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location start_orient
  if {$start_master ne $master_name} {
    lappend resized "$start_master $master_name $name"
  }
  if {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} {
    lappend moved "$master_name $name"
  }
}
set removed {}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed "[lindex $cell 0] $name"
  }
}
set changes [open [file join $build_dir eco_changes.txt] w]
foreach kind {added removed resized moved} {
  foreach line [set $kind] {
    puts $changes "$kind $line"
  }
}
foreach item $flop_leaves {
  puts $changes "clock [join $item { }]"
}
foreach item $flop_chains {
  puts $changes "chain [join $item { }]"
}
close $changes
puts "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"

# Hold this ECO to its own bounds
set added_resized [expr {[llength $added] + [llength $resized]}]
puts "eco: $added_resized cells added or resized of $eco_max_added_resized, [llength $moved] moved of $eco_max_moved"
if {$added_resized > $eco_max_added_resized || [llength $moved] > $eco_max_moved} {
  error "eco: this ECO passes its bounds of $eco_max_added_resized cells added or resized and $eco_max_moved moved"
}

# Hold the clock tree to the start: the same cells, masters and places
set end_tree [clock_tree_cells]
set tree_changes 0
dict for {name cell} $end_tree {
  if {![dict exists $start_tree $name] || [dict get $start_tree $name] ne $cell} {
    puts "eco: clock tree cell $name is new or changed"
    incr tree_changes
  }
}
dict for {name cell} $start_tree {
  if {![dict exists $end_tree $name]} {
    puts "eco: clock tree cell $name is gone"
    incr tree_changes
  }
}
puts "eco: [dict size $end_tree] clock tree cells, $tree_changes changed from the start"
if {$tree_changes > 0} {
  error "eco: the clock tree changed"
}

write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat $fill_cells $tap_master] [file join $build_dir 6_final.v]

# Report timing on extracted wires, read into each corner
extract_parasitics -ext_model_file $extract_rules
set spef_file [file join $build_dir 6_final.spef]
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} -digits 1
report_check_types -violators
report_corner_timing "eco after"
report_unit_slack "eco after" ss $unit_report_paths
report_design_area
