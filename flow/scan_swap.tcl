# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Pair each plain flop with its scan twin. A twin with only QN replaces a Q flop
# behind an inverter, so the flop's output net keeps its polarity.
set scan_twins {
  DFFHQNx1 {SDFHx1 QN}
  DFFHQNx2 {SDFHx2 QN}
  DFFHQNx3 {SDFHx3 QN}
  DFFHQx4  {SDFHx4 Q}
  DFFLQNx1 {SDFLx1 QN}
  DFFLQNx2 {SDFLx2 QN}
  DFFLQNx3 {SDFLx3 QN}
  DFFLQx4  {SDFLx4 Q}
}

# Collect the flops, leaving the reset synchronizers plain
set swap_list {}
set kept_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
    continue
  }
  set keep 0
  foreach prefix $scan_keep_plain {
    if {[string match "${prefix}.*" [$inst getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept_count
    continue
  }
  if {![dict exists $scan_twins $base]} {
    error "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
  lappend swap_list [list $inst $base $vt]
}
puts "scan swap: [llength $swap_list] flops to swap, $kept_count synchronizer flops kept plain"

# Replace each flop by its twin under the same name. SI is tied to the flop's own
# QN until the chains are stitched, which needs no tie cell and no long net.
set inverted_count 0
foreach item $swap_list {
  lassign $item inst base vt
  lassign [dict get $scan_twins $base] twin_base output_kind
  set twin_master [$db findMaster ${twin_base}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if {$output_kind eq "QN"} {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $twin_master $name]
  [$twin findITerm CLK] connect $clock_net
  [$twin findITerm D] connect $data_net
  [$twin findITerm SE] connect $scan_enable_net
  if {$output_kind eq "QN"} {
    [$twin findITerm QN] connect $output_net
    [$twin findITerm SI] connect $output_net
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    [$twin findITerm QN] connect $inverted_net
    [$twin findITerm SI] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted_count
  }
}
puts "scan swap: [llength $swap_list] flops swapped, $inverted_count of them behind an inverter"
