# Ustka-RFE floorplan

set stage_input [file join $::env(BUILD_DIR) 1_synth.v]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Swap the flops to scan flops, so that the outline is sized for them
source [file join $flow_dir scan_swap.tcl]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Find the macros by instance name
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

proc find_macro {pattern} {
  set found {}
  foreach inst $::macro_insts {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set bank_count 0
while {[find_macro "^u_pagebuf\\.g_bank\\\[$bank_count\\\]\\.u_ram_low\\."] ne ""} {
  incr bank_count
}
set bank_units [expr {$bank_count / 2}]
lassign [macro_size fakeram7_2048x39] record_width record_height
lassign [macro_size fakeram_256x128] page_width page_height
lassign [macro_size fakeram7_256x32] link_width link_height
lassign [macro_size fakeram7_64x256] egress_width egress_height
puts "floorplan: $bank_count banks in $bank_units units"

# Size the core from the measured cell area and the macros of the plan, which
# the netlist may not hold in full while units are still being written
set band_macro_width [expr {$record_width + 2 * $bank_units * $page_width}]
set plan_macro_area [expr {(2 * $bank_count + 6) * $page_width * $page_height + $record_width * $record_height \
  + 2 * $link_width * $link_height + 2 * $egress_width * $egress_height}]
puts [format "floorplan: planned macros %.0f um2" $plan_macro_area]
set core_area [expr {($cell_area + max($macro_area, $plan_macro_area)) * 100.0 / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set band_width_min [expr {$band_macro_width + ($bank_units + 1) * $band_channel_min}]
if {$core_width < $band_width_min} {
  set core_width $band_width_min
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $outline_step) * $outline_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place a macro from core coordinates. The origin goes onto the M4 track pitch,
# so the pins on the macro's M4 edge lie on tracks in R0 and MY alike.
proc place_block {inst x y orientation} {
  global core_margin macro_track_pitch
  if {$inst eq ""} {
    error "floorplan: a macro of the plan is missing from the netlist (place $x, $y)"
  }
  set x [expr {round(($core_margin + $x) * 1000) / 1000.0}]
  set y [expr {floor(($core_margin + $y) / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the page buffer band: record macro facing east, then units of two banks.
# Each unit has the low halves mirrored on the west and the high halves on the
# east of its bank channel, and units abut back to back.
set band_channel [expr {floor(($core_width - $band_macro_width) / ($bank_units + 1) / $site_width) * $site_width}]
place_block [find_macro {^u_alloc\.u_record_ram\.}] 0 0 MY
set x [expr {$record_width + $band_channel}]
for {set unit 0} {$unit < $bank_units} {incr unit} {
  set east_x [expr {$x + $page_width + $band_channel}]
  for {set row 0} {$row < 2} {incr row} {
    set bank [expr {2 * $unit + $row}]
    place_block [find_macro "^u_pagebuf\\.g_bank\\\[$bank\\\]\\.u_ram_low\\."] $x [expr {$row * ($page_height + $stacked_macro_gap)}] MY
    place_block [find_macro "^u_pagebuf\\.g_bank\\\[$bank\\\]\\.u_ram_high\\."] $east_x [expr {$row * ($page_height + $stacked_macro_gap)}] R0
  }
  set x [expr {$east_x + $page_width}]
}
set band_top [expr {2 * $page_height + $stacked_macro_gap}]

# Place the context and header pairs along the north edge, west of centre
set north_y [expr {$core_height - $page_height}]
set x $context_west_margin
set header_pattern {^u_context\.g_header\[%d\]\.u_header_ram\.}
set state_pattern {^u_context\.u_update\.u_state_ram_%d\.}
foreach pair [list [list $header_pattern 0 1] [list $state_pattern 0 1] [list $header_pattern 2 3]] {
  lassign $pair pattern west_index east_index
  place_block [find_macro [format $pattern $west_index]] $x $north_y MY
  set east_x [expr {$x + $page_width + $context_pair_channel}]
  place_block [find_macro [format $pattern $east_index]] $east_x $north_y R0
  set x [expr {$east_x + $page_width + $context_pair_gap}]
}
set context_east [expr {$x - $context_pair_gap}]

# Place the link pair at the centre under the register block
set link_pair_width [expr {2 * $link_width + $link_pair_channel}]
set x [expr {max($core_width / 2 - $link_pair_width / 2, $context_east + $link_west_gap)}]
place_block [find_macro {^u_alloc\.u_link_ram_0\.}] $x $north_y MY
place_block [find_macro {^u_alloc\.u_link_ram_1\.}] [expr {$x + $link_width + $link_pair_channel}] $north_y R0

# Place the egress buffer at the east end, facing the egress pins
set x [expr {$core_width - $egress_east_column - $egress_width}]
place_block [find_macro {^u_gather\.u_egress\.u_egress_ram_1\.}] $x [expr {$core_height - $egress_height}] MY
place_block [find_macro {^u_gather\.u_egress\.u_egress_ram_0\.}] $x [expr {$core_height - 2 * $egress_height - $stacked_macro_gap}] MY

# Cut the rows around the macros, which keeps the halo free of cells, and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir channel_taps.tcl]

# Place the pins by edge: streams above the page band, registers at north centre
set side_low [expr {$core_margin + $band_top}]
set side_high [expr {$core_margin + $core_height}]
set axil_west [expr {$core_margin + $core_width / 2 - $axil_pin_span / 2}]
set axil_east [expr {$axil_west + $axil_pin_span}]
set_io_pin_constraint -pin_names [get_ports rx_axis_*] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [get_ports tx_axis_*] -region right:$side_low-$side_high
set_io_pin_constraint -pin_names [get_ports {s_axil_* clk ctrl_clk rst_n ctrl_rst_n scan_*}] \
  -region top:$axil_west-$axil_east
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Build the power grid
source [file join $flow_dir pdn.tcl]

# Report the outline
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: utilization %.1f%% with taps, bank channels %.3f um" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] $band_channel]
puts [format "floorplan: trunk zone %.3f um, context pairs end at %.3f um" \
  [expr {$north_y - $band_top}] $context_east]

write_db [file join $build_dir 2_floorplan.odb]
write_def [file join $build_dir 2_floorplan.def]
