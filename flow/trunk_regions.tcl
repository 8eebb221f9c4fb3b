# Trunk zone regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

# Find the band's top and each bank's span from the placed page macros
set band_top 0
set bank_spans [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_pagebuf\.g_bank\[(\d+)\]\.u_ram_(low|high)\.} $name -> bank]} {
    continue
  }
  set box [$inst getBBox]
  set band_top [expr {max($band_top, [$box yMax])}]
  dict lappend bank_spans $bank [$box xMin] [$box xMax]
}
set bank_count [dict size $bank_spans]
set group_count [expr {($bank_count + 3) / 4}]

# Sort the registers by the group of four banks that they serve. The write trunk
# copies are packed vectors, so a bit's group is its index over the copy's width.
set members [dict create]
set trunk_bits {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_pagebuf\.g_port\[\d+\]\.g_group\[(\d+)\]\.} $name -> group]} {
    dict lappend members $group $inst
  } elseif {[regexp {^u_pagebuf\.g_trunk\[(\d+)\]\.} $name -> group]} {
    dict lappend members $group $inst
  } elseif {[regexp {^u_pagebuf\.g_port\[\d+\]\.(port_data_n_q|u_port_gate)} $name]} {
    dict lappend members port $inst
  } elseif {[regexp {^u_pagebuf\.(trunk_\w+_q)\[(\d+)\]} $name -> register bit]} {
    lappend trunk_bits [list $inst $register $bit]
  }
}
set trunk_widths [dict create]
foreach entry $trunk_bits {
  lassign $entry inst register bit
  if {![dict exists $trunk_widths $register] || [dict get $trunk_widths $register] < ($bit + 1) / $group_count} {
    dict set trunk_widths $register [expr {($bit + 1) / $group_count}]
  }
}
foreach entry $trunk_bits {
  lassign $entry inst register bit
  dict lappend members [expr {int($bit / [dict get $trunk_widths $register])}] $inst
}

# Size a box for its registers and snap its edges to the rows (trunk_fill of
# the settings)
proc register_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
proc snap_to_row {y} {
  global core_bottom row_height
  return [expr {$core_bottom + int(ceil(double($y - $core_bottom) / $row_height)) * $row_height}]
}

# Keep a group's registers in a box of the trunk zone. The region is inclusive,
# but the placer keeps other cells out of it all the same, so the select logic
# stays in the bank channels beside the bank output registers.
proc create_trunk_region {name box insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lassign $box x_low y_low x_high y_high
  puts [format "trunk regions: %s holds %d cells in (%.2f %.2f) (%.2f %.2f) um" $name [llength $insts] \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
}

# Place each group's read-select registers and write copy above its own banks
set group_bottom [snap_to_row [expr {$band_top + round($macro_halo * $dbu)}]]
set group_top $group_bottom
for {set group 0} {$group < $group_count} {incr group} {
  set spans {}
  for {set bank [expr {4 * $group}]} {$bank < min(4 * $group + 4, $bank_count)} {incr bank} {
    lappend spans {*}[dict get $bank_spans $bank]
  }
  set x_low [tcl::mathfunc::min {*}$spans]
  set x_high [tcl::mathfunc::max {*}$spans]
  set insts [dict get $members $group]
  set height [expr {[register_area $insts] / (($x_high - $x_low) * $trunk_fill)}]
  set y_high [snap_to_row [expr {$group_bottom + $height}]]
  create_trunk_region trunk_group_$group [list $x_low $group_bottom $x_high $y_high] $insts
  set group_top [expr {max($group_top, $y_high)}]
}

# Place the port registers above the east group, nearest the gather
set insts [dict get $members port]
set height [expr {[register_area $insts] / (($x_high - $x_low) * $trunk_fill)}]
create_trunk_region trunk_port [list $x_low $group_top $x_high [snap_to_row [expr {$group_top + $height}]]] $insts
