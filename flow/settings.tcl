# Ustka-RFE flow settings

# Design and platform
set design_name ustka_rfe
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir $::env(BUILD_DIR)

# Libraries
set cell_vts {L R SL}
set macro_masters {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set sdc_file [file join $flow_root constraints ustka_rfe_func.sdc]

# Outline
set core_utilization 58.0
set core_aspect 1.3
set core_margin 2.16
set site_name asap7sc7p5t
set site_width 0.054
set outline_step 2.16
set macro_track_pitch 0.048

# Page buffer band
set band_channel_min 10.0

# North band
set context_pair_channel 12.0
set context_pair_gap 10.0
set context_west_margin 24.0
set link_pair_channel 10.0
set link_west_gap 14.0
set egress_east_column 20.0

# Keep-outs and taps
set macro_halo 1.08

# Keep stacked macros apart (the two bank rows of the page band and the two
# egress buffer halves), because the router cannot reach the M4 pins at the
# corners where two stacked macros meet
set stacked_macro_gap 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set axil_pin_span 80.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 21.6
# M7 straps under the M9 mesh, each centred under its M9 strap
set strap_m7_width 0.544
set strap_m7_offset 2.528
set strap_m7_spacing 2.056
set strap_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Fill of the trunk zone's register boxes. The registers take 30% of a box,
# because the hold and repair buffers on their nets join the group and are
# legalized inside it, which brings it to about 40% when routed.
set trunk_fill 0.3
set place_setup_margin 0.0
set unit_report_paths 2000

# Scan chains
set scan_keep_plain {u_core_reset u_ctrl_reset}
set scan_chain_count 16
set scan_main_clock clk
set scan_band_height 2.16
set scan_out_buffer BUFx2_ASAP7_75t_R

# Scan enable tree, leaves first: buffer, most loads and widest span in um of
# each level. At SS a leaf BUFx12f_R drives 48 SE pins of at most 1.3 fF and
# 40 um of wire, some 100 fF, in about 130 ps. Higher up the loads are buffer
# inputs of 2.2 fF on longer wires, whose resistance sets the slew, so the
# fanout falls as the span grows. No net passes about 200 ps at SS on the
# placement estimate, which leaves over a third of the 320 ps limit for routing.
set scan_enable_levels {
  {BUFx12f_ASAP7_75t_R 48 40}
  {BUFx16f_ASAP7_75t_R 16 80}
  {BUFx24_ASAP7_75t_R 4 160}
}
set scan_enable_port_loads 1

# Chain order: clock leaves binned by arrival at SS in steps of this many ps.
# Inside a bin a link can capture up to a step late, which clock to QN (about
# 30 ps at FF) still covers with the SI hold time (up to 8 ps) and the 8 ps
# uncertainty.
set scan_reorder_step 2.5

# Chain ends: the first and last flops are taken from those whose clock lies
# within this many ps of the clock's mean at SS on the tree's estimate, since
# routing moves a register's clock by about 7 ps and sign-off allows 37.0 ps
set scan_end_window 2.0

# Links longer than this get a buffer beside the launching flop, so that the
# wire does not load a QN that also drives functional logic
set scan_link_length 20.0
set scan_link_buffer BUFx4_ASAP7_75t_R

# Clock tree
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_max_skew 30.0
set cts_balance_tolerance 10.0
set cts_balance_limit 24
# The estimate reads the clk tree 23 ps later than extraction at SS and 17 ps at
# FF, and ctrl_clk 2 ps later (run 11). An aim of 20 ps splits what is left
# between the corners.
set cts_clock_offset 20.0
# Macro lead and its tolerance, derived in the specification
set cts_macro_lead 100.0
set cts_macro_tolerance 8.0
set cts_setup_margin 0.0
set cts_hold_margin 5.0

# Routing repairs and fill. Slew and capacitance keep a margin on the global
# routes, because the detailed routes come out longer.
set route_setup_margin 0.0
set route_slew_margin 10
set route_cap_margin 10

# Repair after routing, on extracted wires. Setup keeps 10 ps, because sign-off
# read the tx_axis_tready path into the framer's skid register 2 ps worse than
# the flow's extraction did. Hold keeps 5 ps for the same reason at FF.
set repair_setup_margin 10.0
set repair_hold_margin 5.0
set repair_slew_margin 10
set repair_cap_margin 10
set antenna_margin 10

# Where an ECO leaves more than eco_spread_ends ends under the setup margin, its
# setup repair is left free only on the cells that eco_shared_paths of them share.
# Half the ECO's cell bound leaves room for one change an end and the new logic.
set eco_spread_ends 150
set eco_shared_paths 2

# Bounds of each ECO on its own, from the requirements
set eco_max_added_resized 300
set eco_max_moved 1000

# Fillers of every threshold, because a gap takes the implant of the cells beside it
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
