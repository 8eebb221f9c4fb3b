# Ustka-RFE functional mode

set core_period 740.7
set ctrl_period [expr {2 * $core_period}]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Control clock, divided by two outside the block with its rising edges on those of clk
create_clock -name ctrl_clk -period $ctrl_period -waveform [list 0 $core_period] [get_ports ctrl_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10% because their Liberty is a typical view alone
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Leave scan_en timed where the layout flow sets ::scan_en_free to 1, so that shift paths get hold repair too
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Hold scan_en low so that every flop loads its functional input and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ctrl_arrival [at_mean_arrival ctrl_clk]

# Ingress stream
set rx_inputs [get_ports {rx_axis_tdata* rx_axis_tkeep* rx_axis_tuser* rx_axis_tlast rx_axis_tvalid}]
set_input_delay {*}$core_arrival -max 300 $rx_inputs
set_input_delay {*}$core_arrival -min 0 $rx_inputs
set_output_delay {*}$core_arrival -max 300 [get_ports rx_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports rx_axis_tready]

# Egress stream
set tx_outputs [get_ports {tx_axis_tdata* tx_axis_tkeep* tx_axis_tuser* tx_axis_tlast tx_axis_tvalid}]
set_output_delay {*}$core_arrival -max 370 $tx_outputs
set_output_delay {*}$core_arrival -min 0 $tx_outputs
set_input_delay {*}$core_arrival -max 370 [get_ports tx_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports tx_axis_tready]

# Register port on ctrl_clk
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$ctrl_arrival -max 670 $axil_inputs
set_input_delay {*}$ctrl_arrival -min 0 $axil_inputs
set_output_delay {*}$ctrl_arrival -max 670 $axil_outputs
set_output_delay {*}$ctrl_arrival -min 0 $axil_outputs

# Scan ports, 30% of the core period
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Resets
set core_reset [get_ports rst_n]
set ctrl_reset [get_ports ctrl_rst_n]

# Bound rst_n to one core period, because it is asserted at any time and only enters the first stage of its three-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from $core_reset
# Drop the hold check on rst_n, which has no phase relation to clk
set_false_path -hold -from $core_reset

# Bound ctrl_rst_n to one control period, because it is asserted at any time and only enters the first stage of its three-flop synchronizer
set_max_delay $ctrl_period -ignore_clock_latency -from $ctrl_reset
# Drop the hold check on ctrl_rst_n, which has no phase relation to ctrl_clk
set_false_path -hold -from $ctrl_reset
